include = "signoff/edenton_mds.limits.toml"
design = "build/eco/before/design.json"
name = "edenton_mds_eco_before"
# The ECO's bench patch alone on release 1.0's RTL, for the bench only: make eco-bench-before
# passes when this run fails in stats_follow.
patience = 4

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

# The kit's model of the register file has other ports than its LEF.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

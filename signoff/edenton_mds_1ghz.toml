include = "signoff/edenton_mds_1ghz.limits.toml"
design = "design.json"
# About 70,000 cells, so every tool gets four times its usual time.
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFH and stitched on the placed database, so the synthesized netlist has no scan"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken on both edges by its own two-flop reset synchronizer of plain flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "request of the four-phase APB handshake into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack", "u_csr.idle", "u_csr.irq"]
reason = "acknowledge, idle and interrupt levels from the core to the APB side"

[[crossing]]
scheme = "synchroniser"
from = ["rst_notice"]
reason = "core reset state, so the APB side answers at once while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_strb"]
reason = "held while the request is high, and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata", "u_csr.ack_err"]
reason = "held while the acknowledge is high, and read by the APB side only after the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the interface ignores APB4 protection and the byte offset within a word"

# BENCHES
# Cases for the mends of 281b8f4, for the minimum core reset in mid-sector and for a map row read
# after an overflow, in the locked testbench
[[extra_bench]]
top = "edenton_mds_tb"
files = ["tb/edenton_mds_tb.sv"]
plusargs = ["+test=profile_loads", "+test=sector_counts", "+test=refused_reset", "+test=window_reset",
            "+test=overflow_row"]

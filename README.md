# Edenton-MDS

Edenton-MDS is the media defect scanner of a hard-drive read channel. It takes two equalized 6-bit samples per core clock cycle, runs a data-dependent noise-predictive Viterbi detector on them (8-state radix-4, pattern-conditioned whitening, branch metrics scaled by each pattern's inverse and log variance), accumulates per-pattern residual variance and lag-1 and lag-2 covariance against its final decisions, flags windows whose error energy exceeds a programmed multiple of the adapted variance, and sends a record of each east to the media manager. APB4 registers on the south edge control it. It is one flat block, `edenton_mds`, on ASAP7 with ten SRAMs. Releases 2.0 to 2.2 are the 1 GHz speed grade for a 2.0 GS/s read channel, and releases 1.0 and 1.1 run at 900 MHz.

![Routed design of release 2.2, signal and clock wires over the ten SRAMs](runs/map_route.jpg)

The picture is release 2.2's final database from the release run of f8fa068, with its core clock trunk in `runs/map_trunk.jpg`. Release 2.1's from the release run of 98f942d is `runs/held_route.jpg`, with its trunk in `runs/held_trunk.jpg`, and the release run of edc8462 is `runs/mends_route.jpg`. Release 2.0's from its third release run is `runs/speed_route.jpg`. Release 1.0's from its fifth release run is `runs/route.jpg`, with its trunk in `runs/trunk.jpg` and its congestion map in `runs/congestion.jpg`, and release 1.1's ECO cells are in `runs/eco_cells.jpg`.

| Release | Commit | Build and sign-off | Contents | Status |
|---|---|---|---|---|
| 1.0 | 5776233 | `make signoff THREADS=8`, then `make handoff` | the block as frozen, 900 MHz | **signed off**: fifth release run (5776233), and again in the sixth (f42951f) and the seventh (2d6dae3) |
| 1.1 | f42951f | `make signoff THREADS=8` (release 1.0, then the ECO on it), then `make handoff-eco` | an ECO on release 1.0's final database: `STATUS.STATS_BUSY` high from every recorded sector's fall to the end of its drain and merge (`runs/eco_bench.rst`, `runs/eco_release.rst`) | **signed off**: sixth release run (f42951f), and again in the seventh (2d6dae3) |
| 2.0 | 62650cc (sources), later commits records | `make signoff THREADS=8`, then `make handoff` | the 1 GHz speed grade in release 1.1's slot: release 1.1's patches merged into the sources, the register block's decode and the port paths reworked for 1.000 ns, two ECO rounds, the same outline, pins and supply straps (`runs/speed_grade.rst`) | **not signed off**: SIGNOFF OPEN in the third release run (62650cc); the locked bench case `stats_follow` overruns its schedule at 0.999 ns |
| 2.1 | edc8462 (sources), 98f942d (route stage), later commits records | `make signoff THREADS=8`, then `make handoff` | release 2.0 with three port faults mended in the RTL (a profile access behind back-to-back loads, `SECTORS` halves apart, a refused access answered OKAY across a core reset), a shift SDC that times every chain link, port registers kept on their clock leaf, and a detailed route that holds the core clock trunk; laid out anew in the same outline, pins and supply straps (`runs/port_mends.rst`) | **not signed off**: SIGNOFF OPEN in the release run of 98f942d, on the same locked case; every own check passed |
| 2.2 | f8fa068 (sources and flow), later commits records | `make signoff THREADS=8`, then `make handoff` | release 2.1 with two faults of the defect map control mended in the RTL (a dropped record written over the oldest waiting one, a map read granted in its fifth cycle), a unit bench of the map control and the case `overflow_row`, a clock leaf split that moves only registers and keeps the scan chains' ends on the leaf, and a third ECO round; laid out anew in the same outline, pins and supply straps (`runs/map_mends.rst`) | **not signed off**: SIGNOFF OPEN in the release run of f8fa068, on the same locked case; every own check passed |

Release 2.2 is not signed off. One `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean clone of f8fa068 with an empty build folder (the release run of f8fa068 in `runs/map_mends.rst`) gave `SIGNOFF OPEN edenton_mds_1ghz (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`. Every timing, clock, electrical, IR, DRC, LVS, equivalence and crossing check passed at 1.000 ns, with +19.0 ps of setup slack at SS, +10.0 ps of hold at FF and the port registers 31.0 ps from the mean clock arrival. The four open checks are the rows of `signoff/pending`, from the locked case `stats_follow` at 0.999 ns, as in release 2.1, so the grade still cannot reach SIGNOFF PASS with this bench. At 1.111 ns, `signoff/edenton_mds_1ghz_bench1111.toml` passed bench, coverage (99.6% of lines, 98.25% of branches), mutants (28 of 30, 19 of 20) and gate simulation of both netlists in the same run. Every one of our own checks passed, the map control's unit bench among them, with 0 trunk shapes off M6 and M7. `make handoff` then built the release 2.2 folder in the same clone.

Release 2.2 mends two faults of the defect map control that broke the interface's sentences as they stand: a record that found the ring full was counted as dropped and still written into the row of the oldest waiting record, and a map read that arrived in a record write's cycle could be granted in its fifth cycle. The unit bench `tb/mds_defect_map_tb.sv` and the case `overflow_row` failed on release 2.1's map control and pass on the mended one (`runs/map_mends.rst`). The first release run of the mended RTL, at 924479e, gave SIGNOFF FAIL on one hold path (-15.2 ps at FF) and on port skew (91.2 ps at SS), and our rule report failed on 60 trunk shapes off M6 and M7. All three came from the clock leaf split, which moved leaf buffers behind new buffers where the tree had hung a register on a net above the leaves. f8fa068 moves only registers and adds a third ECO round, and the layout was built again from the clock tree on. Release 2.1's ECO rounds are stages of the flow, not patches of its database, so nothing of them is left over: the same stages ran on the new layout, and the first round was the only one to change a net.

Weaknesses of release 2.2 that stay: sign-off cannot run the unit bench, whose extra bench must drive the top, so its cases count for neither coverage nor mutants; a dropped record delivered east in its place is shown only by the unit bench; mutant survivor 28 (`apb_turn` after a grant) fails only the RTL assertion `apb_read_turn`, which sign-off's mutant runs leave out; the map read bound rests on the detector never writing records in three cycles in a row, which no assertion checks by itself; the worst setup path at SS runs from the add-compare-select metrics into the survivor memory (+19.0 ps, `u_acs.metric[102]` to `u_survivor.survivor[153]`); and the ECO rounds still route on the database itself, so only the rule report would show a trunk net that one moved.

Release 2.1 is not signed off either. One `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean clone of 98f942d with an empty build folder (the release run of 98f942d in `runs/port_mends.rst`) gave `SIGNOFF OPEN edenton_mds_1ghz (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`. Every timing, clock, electrical, IR, DRC, LVS, equivalence and crossing check passed at 1.000 ns, with +12.3 ps of setup slack at SS and the port registers 28.3 ps from the mean clock arrival. Bench, coverage, mutants and gate simulation stay open in `signoff/pending`, because the locked case `stats_follow` was generated for a 1.111 ns clock and at the grade's 0.999 ns bench clock one APB command overruns its schedule. With this bench the grade cannot reach SIGNOFF PASS. At 1.111 ns, `signoff/edenton_mds_1ghz_bench1111.toml` passed bench, coverage (99.6% of lines, 98.25% of branches), mutants (28 of 30, 19 of 20) and gate simulation of both netlists in the same run. The three cases of the mends pass at 0.999 and 1.111 ns (`make bench-extra` in CI, and sign-off's extra bench in coverage and mutants at 1.111 ns), and each failed on release 2.0's RTL. Every one of our own checks passed: idle-to-full-load power 8.4% at SS, 22 SLVT cells, 9 of 9 scan chains shifting, the four-state check on the RTL and the netlist, and the rule report with no shape on the reserved tracks, no trunk shape off M6 and M7 and no padding miss. `make handoff` then built the release 2.1 folder in the same clone, moved to 72bb787, whose rule report also measures the trunk's double spacing on M6 and M7 and found no shape closer (see the integration notes).

The route stage holds the trunk since 98f942d. In the release run of edc8462, detailed routing had rerouted two trunk nets near their pins after the trunk stage left them clean, and the rule report failed on 15 shapes (8.53 um) off M6 and M7. 4eb4499 held the trunk as fixed wires during the detailed route, but the router then kept only the plain spacing from them, and the first ECO round's router moved the trunk to clear the markers it found: 139 shapes (67.70 um) off M6 and M7. That run was stopped at sign-off. 98f942d surrounds each held trunk shape with an obstruction for the spacing that the trunk's rule and the end-of-line rules ask, and both ECO rounds then left every trunk shape where the trunk stage put it.

The release run meets 1.000 ns at every corner, so the grade's period holds. Weaknesses of release 2.1 that stay: the worst setup path at SS runs from the add-compare-select metrics into the survivor memory (+12.3 ps, `u_acs.metric[33]` to `u_survivor.survivor[310]`), which got no placement group or restructured compare; the ECO rounds route on the database itself, so only the rule report would show a trunk net that an ECO's router moved; the ECO rounds judge their own new buffers on estimated wires until the next extraction; the SRAM timing and power rest on typical-only views and the 4.5 mW estimate; and the three mutant survivors at 1.111 ns get no better test while the bench is locked. An earlier run of the mended sources (layout at 281b8f4, sign-off at cde64ae) failed port skew at SS (52.3 ps against 50) on five input registers behind the tree stage's leaf-split buffers, which edc8462 keeps off those buffers.

Release 2.0 (62650cc) was not signed off either. Its third release run gave `SIGNOFF OPEN edenton_mds_1ghz (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`, with +34.8 ps of setup slack at SS and every own check passing, but it was a clean clone given the second run's build folder up to the routed database, not one run of one commit from an empty build folder (`runs/speed_grade.rst`).

## Releases 1.0 and 1.1

Release 1.1 is commit f42951f. One `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean clone of it with an empty build folder, left on it to the end (the sixth release run), rebuilt release 1.0's database byte for byte as the fifth run made it and gave `SIGNOFF PASS edenton_mds: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`. It then built the ECO database and gave `SIGNOFF PASS edenton_mds_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record`, and every one of our own checks passed on both databases. `make handoff` and `make handoff-eco` then built both hand-off folders. In the clone the lock comparison was not applicable; `signoff run --only lock` on the working copy passed for both configurations. The commits after f42951f change records and documents, and add the picture script of the ECO's cells (`eco/image.tcl`, `make build/eco/eco_cells.jpg`). The seventh release run, the same commands from a clean clone of 2d6dae3 on a replaced machine, gave the same two verdict lines, passed every own check on both databases, built both folders, and rebuilt both final databases with the sixth run's hashes and figures (`runs/eco_release.rst`).

Release 1.0 is commit 5776233. The fifth release run, the same command from a clean clone of it, gave `SIGNOFF PASS edenton_mds: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record` with every one of our own checks passing, and `make handoff` built its folder. The RTL and the flow stages of release 1.0 are unchanged in later commits, so `make` there still builds its database.

The commits from 9059c2c on name themselves release 1.0, and the block counts as signed off only when one such run passes sign-off and every one of our own checks. Release 1.0 took five release runs (`runs/signoff_release.rst`), and the sixth is in `runs/eco_release.rst`:

- 9059c2c failed sign-off on clock-pin slew (84.9 ps at TT on a long `csr_clk` leaf) and on the record (cell area and timed endpoints moved with the registered APB access),
- 6dd0c0f, with the leaf split in the ECO round and the record renewed, failed hold by 7.5 ps at FF on one scan path behind a split leaf, and passed the other 26 checks,
- 79842ed, with the split moved into the tree stage, failed clock-pin slew by 1.6 ps on 8 pins of another `map_clk` leaf (61.6 ps at TT), and passed the other 26 checks,
- b3097e9, with the tree stage splitting every leaf over 45 ps on estimated wires, passed sign-off, and our rule report found 24 shapes (2.07 um) of core clock trunk wire off M6 and M7,
- 5776233, whose trunk stage routes straying trunk nets again in a fresh session with the other trunk nets frozen, passed sign-off and every one of our own checks, with 0 trunk shapes off M6 and M7.

The third routed run passed sign-off but was not one run of one commit: its clone was moved from 6a456f4 to 8dcd67a after the first ECO round (`runs/signoff_third.rst`).

The table gives the sixth release run (f42951f) for releases 1.0 and 1.1, from their sign-off reports and our own checks on each final database, the third release run of release 2.0 (62650cc), the release run of release 2.1 at 98f942d and the release run of release 2.2 at f8fa068. Release 1.0's figures there equal the fifth release run's.

| Target | Limit | Release 1.0 | Release 1.1 | Release 2.0 | Release 2.1 | Release 2.2 | Check |
|---|---|---|---|---|---|---|---|
| Throughput | at least 2 samples a cycle | 2.00 | 2.00 | 2.00 (bench at 0.999 ns) | 2.00 (bench at 0.999 ns) | 2.00 (bench at 0.999 ns) | `signoff` bench, `workload` |
| Sample-to-decision latency | at most 33 cycles | 31 | 31 | 31 | 31 | 31 | `signoff` bench, `workload` |
| Mutants caught | 85% of all, 70% in control | 90% (27 of 30), 95% (19 of 20) | 90% (27 of 30), 95% (19 of 20) | 93% (28 of 30), 95% (19 of 20), bench at 1.111 ns (CI replica of 62650cc); open at 0.999 ns | 93% (28 of 30), 95% (19 of 20), bench and extra bench at 1.111 ns (release run); open at 0.999 ns | 93% (28 of 30), 95% (19 of 20), bench and extra bench at 1.111 ns (release run); open at 0.999 ns | `signoff` mutants |
| Line and branch coverage | 90% each | 99.6%, 98.2% | 99.4%, 98.0% | 99.6%, 98.2%, bench at 1.111 ns (CI replica of 62650cc); open at 0.999 ns | 99.6%, 98.25%, bench and extra bench at 1.111 ns (release run); open at 0.999 ns | 99.6%, 98.25%, bench and extra bench at 1.111 ns (release run); open at 0.999 ns | `signoff` coverage |
| Cells | at most 100,000 | 65,409 synthesized, 67,896 placed | 65,559 synthesized, 67,931 placed | 67,324 synthesized, 69,954 placed | 65,990 synthesized, 68,642 placed | 66,100 synthesized, 69,209 placed | `signoff` size, placement |
| Die area (outline frozen) | 37,082 to 37,084 um2 | 37,082.8 um2 | 37,082.8 um2 | 37,082.8 um2 | 37,082.8 um2 | 37,082.8 um2 | `signoff` goals |
| Utilization, placed | start at 52% | 54.5% | 54.5% | 55.1% | 54.8% | 54.9% | `signoff` placement |
| Setup slack, func, SS / TT / FF | 0 | +4.9 ps / +175.1 ps / +249.1 ps | +15.3 ps / +175.5 ps / +248.9 ps | +34.8 ps / +147.2 ps / +202.0 ps at 1.000 ns | +12.3 ps / +153.0 ps / +199.8 ps at 1.000 ns | +19.0 ps / +141.5 ps / +173.2 ps at 1.000 ns | `signoff` slack |
| Hold slack, func, SS / TT / FF | 0 | +10.3 ps / +16.6 ps / +10.1 ps | +10.1 ps / +16.8 ps / +10.1 ps | +16.4 ps / +17.1 ps / +10.1 ps | +18.0 ps / +17.0 ps / +10.0 ps | +21.6 ps / +16.2 ps / +10.0 ps | `signoff` slack |
| Setup / hold slack, shift, SS | 0 | +7425.3 ps / +10.3 ps | +7425.0 ps / +10.1 ps | +7497.8 ps / +16.4 ps | +7447.0 ps / +18.0 ps, gated registers timed | +7446.4 ps / +21.6 ps, gated registers timed | `signoff` slack |
| Clock-pin slew at TT; skew, insertion at SS | 60 ps slew | 54.6 ps; 101 ps, 267 ps | 54.6 ps; 101 ps, 268 ps | 50.1 ps; 88 ps, 266 ps | 56.0 ps; 72 ps, 269 ps | 53.1 ps; 89 ps, 270 ps | `signoff` clocks |
| Static IR drop, 4 mW per SRAM (estimate) | 3% per rail | 2.26% (15.8 mV) | 2.26% (15.8 mV) | 2.52% (17.7 mV) at 4.5 mW per SRAM | 2.52% (17.7 mV) at 4.5 mW per SRAM | 2.52% (17.7 mV) at 4.5 mW per SRAM | `signoff` ir |
| Router and DRC markers | 0 | 0, 0 (40,850 in stock classes) | 0, 0 (40,928 in stock classes) | 0, 0 (41,433 in stock classes) | 0, 0 (41,440 in stock classes) | 0, 0 (41,971 in stock classes) | `signoff` routing, drc |
| Power, workload at TT | reported | 76.4 mW (65.5 mW SRAM estimate) | 76.4 mW (65.5 mW SRAM estimate) | 85.6 mW (73.2 mW SRAM estimate) | 85.5 mW (73.2 mW SRAM estimate) | 85.6 mW (73.2 mW SRAM estimate) | `signoff` power |
| Reserved M6 and M7 tracks | 0 shapes on 1,545 tracks | 0 signal shapes | 0 signal shapes | 0 shapes | 0 shapes | 0 shapes | `scripts/rule_report.py` |
| Core clock trunk off M6 and M7 | 0 shapes | 0 shapes | 0 shapes | 0 shapes | 0 shapes | 0 shapes | `scripts/rule_report.py` |
| Core clock trunk, double spacing on M6 and M7 | 0 shapes closer than 0.064 um | not measured | not measured | not measured | 0 shapes (rule report of 72bb787) | 0 shapes | `scripts/rule_report.py` |
| Padding, cells with five or more signal pins | 0 misses | 0 sides short | 0 sides short | 0 sides short | 0 sides short | 0 sides short | `scripts/rule_report.py` |
| SLVT cells | at most 32% | 16 cells | 19 cells | 13 cells | 22 cells | 26 cells | `scripts/vt_mix.py` |
| Idle-to-full-load power at SS | at most 15% | 8.6% | 8.6% | 8.2% (workload at 0.999 ns) | 8.4% (workload at 0.999 ns) | 8.4% (workload at 0.999 ns) | `scripts/idle_power` |
| Scan chains shift | all | 9 of 9 chains shift, PASS | 9 of 9 chains shift, PASS | 9 of 9 chains shift, PASS | 9 of 9 chains shift, PASS | 9 of 9 chains shift, PASS | `scripts/scan_shift` |
| No control output unknown after reset | 0 | PASS | PASS | PASS | PASS | PASS | `scripts/xcheck` |
| ECO size against release 1.0 | goals of the ECO configuration | | 168 cells added, 133 removed, 0 resized, 0 moved, 588 nets rerouted | not applicable | not applicable | not applicable | `signoff` frozen |

Closed since the third routed run: the APB access path into the statistics SRAMs (registered beside them, +5 to +31 ps of setup at SS in the release runs, with one ECO round), clock-pin slew (leaves split in the tree stage), the clock trunk on M6 and M7 only, the short core reset that the APB side could miss, the trunk width (double spacing at the layers' own width, now the specification's wording), the reserved-track count at the die edge, the abstract LEF with every reserved track open, the stand-alone SDC and `make handoff`.

Weaknesses that stay: a setup margin at SS of +4.9 ps in release 1.0 and +15.3 ps in release 1.1, both at `u_csr.stage_data[175]/D` in the staged profile of the CSR (the ECO's repeater gained 10.4 ps; `runs/eco_release.rst`); an ECO round that splits a clock leaf can move trunk wires off M6 and M7, as in the second release run, and nothing but the rule report would catch it; the SRAM timing and power rest on typical-only views and an estimate of 4 mW per SRAM; four mutants that no port-visible test separates (`runs/signoff_release.rst`); in release 1.1 the CSR branch that sends a statistics write again after a merge took its cycle can no longer be reached, so its lines are uncovered and mutant 26 lies there; and the ECO's frozen table lists the 133 removed cells by name, from one run.

## RTL freeze

The RTL was frozen at commit 5c17af2 (`PATTERN_BITS` = 2). The outline follows from its synthesized area at 52% utilization and 1.6:1, portrait: the core is 150.444 x 240.840 um and the die 152.604 x 243.000 um (37,083 um2). The outline stays fixed, and later RTL changes need a reason from a report, a review or a failing test. Since the freeze, each change below has such a reason (the design review's table in `doc/design_review.rst` gives the cases and their bench runs):

| Change | Reason |
|---|---|
| Reset synchronizers pass both edges through two plain flops | review R9: asynchronous assertion reached synchronous resets and clock-gate enables with no setup |
| The detector compares each window's residual energy with the zone's adapted variances, read from the statistics at each rise | review R10: the adapted variance had no path to the detector |
| Profile writes collect in a staged profile, written to the three SRAMs in one cycle | review R11: a zone change in a rewrite loaded a torn profile |
| The capture SRAMs are two rings that swap when an event completes, with `HOLD` for reads | review R12: a frozen ring missed every later event |
| The map's east fetch and APB reads take turns | a bench run of the review: an APB map read waited for a whole sector |
| APB access into the statistics and profile SRAMs registered beside them | timing report: `u_csr.addr[13]` into `u_stats` `wd_in` missed setup by 31.9 ps at SS before ECO |
| The core's reset is shown to the APB side 8 cycles longer | bench run `core_reset`: a 4-cycle core reset, shorter than an `apb_pclk` period, fell between two `apb_pclk` edges, and a read that it cancelled never ended |
| Release 2.0: the register block decodes each request as it captures it, and the access window is copied beside the SRAMs in every cycle | timing report: release 1.1 routed at SS had `u_csr.stage_data[175]` at +15.3 ps and `access_word[0]` at +25.1 ps behind a 15-cell decode of `u_csr.addr`, -95.7 and -85.9 ps at 1.000 ns; placed at 1.000 ns -31.4 and -26.8 ps |
| Release 2.0: the statistics SRAMs take the merge's write row under the registered write enable | timing report: release 1.1 routed at SS had the `u_stats1` and `u_stats2` pins at +53.9 and +51.7 ps from `u_statistics.merging` through `stats_ce` (60 loads, 120 um), -57.1 and -59.3 ps at 1.000 ns |
| Release 2.0: `smp_gate` and `rec_ready` only select between registered values before the first register | timing report: `smp_gate` into `u_input.processed_count` and `rec_ready` into `u_map_ctrl.sent_count` and `waiting` placed at 1.000 ns at -64.5, -23.8 and -29.5 ps through 13 to 17 cells; review S1 |
| Release 2.0: the CSR branch that started a statistics write over after a merge took its write cycle is removed | coverage of release 1.1: no input reaches it since `STATS_BUSY` rises at every recorded fall; the assertion `stats_write_alone` guards the reason |
| Release 2.1: a profile access holds off a pending load from the cycle it waits, so it is served when the running load ends; the assertion `load_wait_bound` holds a load's wait to 4 cycles | bench case `profile_loads` on release 2.0's RTL: a read of 0x2288 waited 131 `apb_pclk` cycles while the zone changed every cycle, against at most 11 |
| Release 2.1: both halves of `SECTORS` and the events `SHORT_GAP`, `LATE_ZONE` and `NO_PROFILE` change two cycles after the rise cycle | bench case `sector_counts` on release 2.0's RTL: a read near a rise returned 0x00030005, the processed count stepped ahead of the dropped count |
| Release 2.1: `u_csr.ack_err` has no reset, as `ack_rdata` | bench case `refused_reset` on release 2.0's RTL: a write to `STATUS` met by a core reset completed with `apb_pslverr` low |
| Release 2.2: the map's write enable is the accepted record write, so a record that finds the ring full writes no row | bench case `overflow_row` and the map control's unit bench on release 2.1's RTL: after an overflow a read of row 0 returned the last dropped record while the record kept there waited on the east port, and with the ring full and no record held past it a dropped record overwrote a waiting one and left the east port in its place |
| Release 2.2: a map read that has waited any cycle takes the next cycle without a record write, where before only a cycle lost to a fetch gave it the turn | the map control's unit bench on release 2.1's RTL: a read arriving in a write cycle lost the next free cycle to a fetch, waited for a sector's last two writes and was granted in its fifth cycle, and `apb_read_served` fired |

After these changes synthesis gives 65,409 cells (7,377 um2) in the release run, so the frozen core starts at 51.7%.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `edenton_mds` |
| `tb/` | the self-checking bench `edenton_mds_tb`, the unit bench of the defect map control `mds_defect_map_tb`, and behavioural SRAM and ICG models |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated bench cases (one folder per run) and the bad inputs of our own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys synthesis and the OpenROAD stages, with OpenDB scripts for floorplan, macros, pins, product rules, scan and the ECO round |
| `scripts/` | our own target checks (floorplan with release 1.1's pin table, product rules, Vt mix, clock report, idle power, scan shift, four-state check, abstract LEF), the hand-off folder, and reports of the worst paths, of every endpoint under a slack bound and of the trunk's detours |
| `signoff/` | the sign-off configuration of the 1 GHz grade, its function checks with the bench at 1.111 ns, release 1.1's two ECO configurations, the locked limits of both grades and the pending list |
| `eco/` | release 1.1's ECO stages and patches, outside the build and CI (see below) |
| `doc/` | specification, interface, design review |
| `runs/` | the run table, run records, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into the repository.

## Commands

The test command, which CI runs through `.ci/run` after installing its packages, is

    make ci

It runs the model's tests, `signoff run signoff/edenton_mds_1ghz.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, our floorplan, scan and four-state checks, `make bench-slow`, which runs design, bench, coverage and mutants of `signoff/edenton_mds_1ghz_bench1111.toml`, `make bench-extra`, which runs the three cases of release 2.1's mends (`profile_loads`, `sector_counts`, `refused_reset`), `window_reset`, minimum core resets that cut a flagged window in mid-sector, and `overflow_row`, map row reads while the ring is full after an overflow, in the locked testbench at 0.999 and 1.111 ns, and `make bench-map`, the unit bench of the defect map control. Sign-off runs the same five cases as its extra bench, which counts for coverage and mutants but not for the bench check. The unit bench drives `mds_defect_map` with the map SRAM's model and checks the interface's map rules in every cycle against a scoreboard: a record that finds 2,048 waiting is dropped and writes no row, kept records leave east once each in order, a map read returns the record kept in its row and is granted in its fourth cycle at the latest. Its cases `overflow_row`, `dropped_east` and `read_wait` need the east port and a map read at exact cycles, which the model's cases do not place, and a fourth runs random sectors, overflows and map reads. Sign-off cannot run it, since its extra bench must drive the top, so `make checks` runs it among our own checks.

`make place` runs synthesis through detailed placement, `make final gds views` the back end (scan stitching, clock tree, global routing, the clock trunk routed alone, detailed routing of every other net with the trunk held, and three scripted ECO rounds on extracted parasitics), and `make signoff` rebuilds everything from a clean checkout and runs the whole sign-off of `signoff/edenton_mds_1ghz.toml`, the function checks with the bench at 1.111 ns, and our own checks side by side (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the main figures). Misses stand in `signoff/pending` with their figures and causes. `make handoff`, after `make signoff` on the same database, collects the views, stand-alone SDC, IR drop and the full rule report into `build/handoff/` for the chip team (see the integration notes). Each stage saves a database in `build/flow/` and runs again only when the content of its inputs changes. Set `THREADS` to pin the thread count (default 8).

Releases 1.0 and 1.1 are built from their own commits with the commands in the release table. Release 1.1's ECO stages (cone copy, incremental placement and routing, repair), its bench and RTL patches and its two ECO configurations (`eco/`, `signoff/edenton_mds_eco.toml`, `signoff/edenton_mds_eco_before.toml`) stay in the tree as they were at 2d6dae3, but the Makefile and CI no longer include them. They address release 1.0's cells by name, and they run at f42951f, whose Makefile includes them (2d6dae3 adds the picture script `eco/image.tcl`).

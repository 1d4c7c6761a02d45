# Edenton-MDS

Edenton-MDS is the media defect scanner of a hard-drive read channel. It takes two equalized 6-bit samples per 900 MHz cycle, runs a data-dependent noise-predictive Viterbi detector on them (8-state radix-4, pattern-conditioned whitening, branch metrics scaled by each pattern's inverse and log variance), accumulates per-pattern residual variance and lag-1 and lag-2 covariance against its final decisions, flags windows whose error energy exceeds a programmed multiple of the adapted variance, and sends a record of each east to the media manager. APB4 registers on the south edge control it. It is one flat block, `edenton_mds`, on ASAP7 with ten SRAMs.

![Routed design, signal and clock wires over the ten SRAMs](runs/route.jpg)

This commit is **release 1.0**. Its `make signoff` from a clean checkout, left on this commit to the end, is recorded in `runs/signoff_release.rst`, and the block counts as signed off only when such a run passes sign-off and every one of our own checks. The third routed run, whose figures the table below still gives, passed sign-off but was not such a run: its clone was moved from 6a456f4 to 8dcd67a after the first ECO round (`runs/signoff_third.rst`). Since then the APB access into the statistics and profile SRAMs is registered beside them, a short core reset is always seen by the APB side, the clock trunk is routed before every other net with M2 to M5 blocked outside its pin windows, and the flow ends after one ECO round.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 2 samples a cycle | 2.00 | `signoff` bench, run `workload`, run 3 |
| Sample-to-decision latency | at most 33 cycles | 31 | `signoff` bench, run `workload`, run 3 |
| Bench runs, RTL and netlists | all pass | 12 of 12 on RTL; gate-level on the synthesized and final netlists | `signoff` bench and gatesim, run 3 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | `signoff` mutants, run 3 |
| Line and branch coverage | 90% each | 99.8%, 98.4% | `signoff` coverage, run 3 |
| Cells | at most 100,000 | 64,606 synthesized, 66,513 placed | `signoff` size and placement, run 3 |
| Utilization of the frozen core | start at 52% (at freeze) | 54.0% placed | `signoff` placement, run 3 |
| Setup slack, func, SS / TT / FF | 0 | +5.8 ps / +178.7 ps / +253.5 ps | `signoff` slack, extracted, 5% OCV, run 3 |
| Hold slack, func, SS / TT / FF | 0 | +11.8 ps / +17.2 ps / +10.1 ps | `signoff` slack, run 3 |
| Setup and hold slack, shift, SS | 0 | +7,436 ps / +11.8 ps | `signoff` slack, run 3 |
| Clock-pin slew at TT, skew, insertion at SS | 60 ps | 43.2 ps, 56 ps, 267 ps | `signoff` clocks, run 3 |
| Static IR drop at 4 mW per SRAM (estimate) | 3% per rail | 2.26% (15.8 mV) | `signoff` ir, run 3 |
| Router and DRC markers | 0 | 0, 0 (and 41,131 in the classes that stock blocks break) | `signoff` routing and drc, run 3 |
| Power, workload at TT | reported | 76.3 mW, 65.5 mW of it the SRAM estimate | `signoff` power, run 3 |
| Reserved M6 and M7 tracks free of shapes | 0 | 0 of 1,545 tracks | `scripts/rule_report.py`, run 3 |
| Core clock trunk on M6 and M7 only | 0 shapes off those layers | 507 shapes, 65.3 um (missed, `signoff/pending`) | `scripts/rule_report.py`, run 3 |
| Padding of cells with five or more signal pins | 0 misses | 0 of 8,551 cells | `scripts/rule_report.py`, run 3 |
| SLVT share of cells | at most 32% | 0.03% | `scripts/vt_mix.py`, run 3 |
| Skew and insertion, `core_clk`, SS | reported | 64.4 ps over 4,610 registers, 260 to 324 ps | `scripts/clock_report.tcl`, run 3 |
| Idle-to-full-load standard-cell power | at most 15% | 8.5% at SS (1.48 of 17.42 mW) | `scripts/idle_power`, run 3 |
| Scan chains, 8 on `core_clk` and 1 on `apb_pclk`, each shifting | all shift | 8 of 575 flops and 1 of 99, all shift | `scripts/scan_shift` on the routed netlist, run 3 |
| No control output unknown after reset (Icarus, four-state) | 0 | 0 on the RTL and the synthesized netlist | `scripts/xcheck`, run 3 |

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

After these changes synthesis gives 65,441 cells (7,328 um2), so the frozen core starts at 51.5%.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `edenton_mds` |
| `tb/` | the self-checking bench `edenton_mds_tb` and behavioural SRAM and ICG models |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated bench cases (one folder per run) and the bad inputs of our own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys synthesis and the OpenROAD stages, with OpenDB scripts for floorplan, macros, pins, product rules, scan and ECO |
| `scripts/` | our own target checks: floorplan, product rules, Vt mix, clock report, idle power, scan shift, four-state check |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table, run records, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into the repository.

## Commands

The test command, which CI runs through `.ci/run` after installing its packages, is

    make ci

It runs the model's tests, `signoff run signoff/edenton_mds.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and our floorplan, scan and four-state checks.

`make place` runs synthesis through detailed placement, `make final gds views` the back end (scan stitching, clock tree, global and detailed routing, and a scripted ECO round on extracted parasitics), and `make signoff` rebuilds everything from a clean checkout and runs the whole sign-off and our own checks. Misses that sign-off does not judge stand in `signoff/pending` with their figures. `make handoff`, after `make signoff` on the same database, collects the views, stand-alone SDC, IR drop and the full rule report into `build/handoff/` for the chip team (see the integration notes). Each stage saves a database in `build/flow/` and runs again only when the content of its inputs changes. Set `THREADS` to pin the thread count (default 8).

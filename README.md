# Ternopil-EFW

Ternopil-EFW is an exposure-fusion weight generator for a dual-exposure
security camera. It takes one pixel of both exposures per clock on a 64-bit
AXI4-Stream, builds a luma and saturation pyramid, weights each level by
contrast, saturation and well-exposedness (a programmable 64-point curve),
normalizes the long exposure against both, and recombines the levels into a
10-bit weight per pixel on a 16-bit AXI4-Stream. Registers sit behind a
32-bit AXI4-Lite port. The block is one flat level in IHP SG13G2 at 103 MHz
with nine 1024x64 SRAMs at the chosen pyramid depth of two levels.

![Routed layout, run route-1: SRAMs, rows and wiring as streamed to GDS](runs/route-1.png)

The design is **not signed off**. It has been routed and streamed to GDS, and
a full `signoff` run has been made on the result (run route-1, flow of commit
a9f0867 on the RTL frozen at 2c1379d, folder build/signoff/full-2); its
verdict is not PASS, and every miss is listed in `signoff/pending` and below.
The figures in the table come from the runs named in the last column
(records in `runs/`); "sign-off" means that run.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, setup | 9.708 ns, slack >= 0 at every corner and mode | -2.969 ns at the slow corner (the curve lookup in `u_weight0`, weak gates on long wires) | route-1 (sign-off) |
| AXI4-Lite clock, setup | 19.416 ns, slack >= 0 | -5.035 ns on 27 endpoints, all the read decode from `s_axil_araddr` to `s_axil_rdata` (slow corner) | route-1 (sign-off) |
| hold | slack >= 0 at every corner and mode | -0.189 ns slow, -0.113 ns typical, -0.099 ns fast, on 82 to 132 endpoints, mostly scan inputs | route-1 (sign-off) |
| electrical | Liberty slew, capacitance, fanout | 42 slew misses at the slow corner, SRAM data outputs up to 88 fF (limit 64), 107 ports without a buffer | route-1 (sign-off) |
| clock tree | root gates two levels from the pin, fanout 8, SRAM clocks 0.5 to 0.8 ns early, axil_clk mean within 150 ps | met by the flow's checks: two levels, no clock net over 8 loads, SRAM leads 0.682 to 0.784 ns, axil_clk mean 31 ps from the core's (slow corner); sign-off finds 4 register clock pins over 150 ps slew at the typical corner | cts-3, route-1 |
| scan | full scan, chains of about 800 at most | 10 chains of 545 and 2 of 589; shift simulation passes on the final database | route-1 |
| throughput | 1000 pixels per 1000 clocks | 1000 | bench, workload run |
| cells | about 31,000 as synthesized | 31,225 at RTL freeze (9 SRAMs, ABC buffers and ties not counted); 58,418 placed and routed, of which about 12,970 hold buffers and 7,267 tie cells | freeze, route-1 |
| outline | rectangle 1.5:1, 53% | die 2914.38 x 1942.92 um, core 2894.22 x 1920.24 um, sized at 52.8%; 60.3% after routing | freeze, route-1 |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | no TopMetal2 shape in the GDS | route-1 |
| global route | no overflow | 0 | route-1 |
| detailed route | no violation | 0 from the router; sign-off finds one VDD to VSS short (routing and LVS) | route-1 (sign-off) |
| antennas | no violation | one net, ratio 292.9 against 200 | route-1 (sign-off) |
| static IR drop | 3% per rail | 0.23% on VDD, 0.12% on VSS | route-1 (sign-off) |
| idle power | at most 15% of full load | 4.98% (2.716 of 54.559 mW standard-cell power, typical corner) | route-1 |
| gated flops | at least 92% | 99.8% (6,614 of 6,628, final netlist) | route-1 |
| coverage | 90% of lines and branches | PASS | route-1 (sign-off) |
| mutants | 85% over all modules | 80% (24 of 30); 20 of 20 in control logic | route-1 (sign-off) |
| DRC, LVS | no marker, no error | DRC: no marker in the front-end, back-end and well rule sets nor in four of the six parts of the extra rules; the other two parts had run 70 minutes without a result when this was written; LVS: one VDD to VSS short | route-1 (sign-off) |
| kit-update ECO | no banned cell, limits unchanged | no banned cell in the ECO netlist; with Metal2 to Metal5 capacitance +8%, setup -0.580 ns on 10 read-decode endpoints (axil_clk), core_clk +0.312 ns, hold -0.056 ns on one scan input; full sign-off not run | eco-1 (sign-off timing) |

The design is flat, so the sign-off run times it whole and there is no
hierarchy for a flat-timing check to join.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs Yosys
(with `read_slang`), OpenROAD, Verilator, KLayout, Python 3 with NumPy, GNU
make and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, vector freshness, bench, coverage and mutants through `signoff`, the flow through placement and scan, the early sign-off, the four-state and scan shift simulations, the gated-flop share, and every own check on a bad input |
| `make test` | the bench alone through `signoff` |
| `make flow` | synthesis, floorplan, placement, reports, scan chains and the floorplan check |
| `make cts clock_skew` | the clock tree and the skew report between the clocks (fails on an SRAM clock lead outside 0.5 to 0.8 ns) |
| `make global_route route final gds` | global route with timing repair, detailed route with antenna repair, fill, and the final database, netlist, SPEF and GDS in `build/final` |
| `make signoff` | all of the above from a clean checkout, the full `signoff` run, then the project's own checks on the final results: clock skew, scan shift, four-state reset, gated flops, TopMetal2 and the idle power share |
| `make xcheck`, `make scan_shift`, `make idle_power` | the four-state reset check, the scan shift simulation and the idle power share |
| `make synth LEVELS=3` | the depth study at three levels, in a folder of its own |
| `python3 model/gen_vectors.py tests/cases/NAME.json` | regenerates a case's vectors from the reference model |
| `make eco_rules` | the kit update from the installed kit into `build/eco`: banned cells, extraction rules and wire values with Metal2 to Metal5 capacitance +8%, and the check of the rules against the kit's |
| `make eco` | the kit-update ECO from `build/final/efw.odb` into `build/eco` (database, netlist, SPEF, DEF, GDS), then the banned-cell check on its netlist; `ECO_START=/absolute/path.odb` starts from a copy that make must not rebuild |
| `make eco ECO_KIND=timing` | the same stage as the flow's timing ECO, with the kit's own rules and no banned cell, into `build/eco-timing` |
| `make eco_bad_inputs` | the rules check and the banned-cell check, each on a bad input that it must fail |
| `signoff run signoff/efw.toml -D variant=eco` | sign-off of the ECO database, extracted with the raised rules at every corner |

`make ci` stops after placement and scan; routing takes about 40 minutes on
8 threads and is not part of it, and the ECO about 110 minutes on 4. The idle
power script needs Verilator.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (design plan), the interface specification, the design review and the integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and vector generator |
| `tb/`, `tests/` | testbench, scenario files and generated vectors, model self-checks |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/`, `scripts/` | one Tcl script per flow stage, project checks |
| `eco/` | the kit update, the ECO stage and its checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Closed and open

The figures below come from commit a9f0867 (flow) on the RTL frozen at
2c1379d (run route-1).

Closed:
- Specification with the review findings R1 to R15, reference model and
  vectors, full RTL at both depths, bench of nine runs (all pass, also on the
  final netlist).
- RTL freeze at 2c1379d (runs/freeze.rst).
- Scan chains, a clock tree within the fanout limit of 8 with the root gates
  two levels below the pin, global route without overflow, detailed route
  without router violations, fill, final database, netlist, SPEF and GDS.
- Sign-off checks that pass on the routed design: lock, design, size,
  bench, coverage, gate-level simulation, equivalence of the final netlist
  with synthesis, crossings, constraints and exceptions, placement, macros,
  power grid, power and static IR drop.
- Own checks on the final results: scan shift, four-state reset, gated flops
  99.8%, no TopMetal2, idle power 4.98% of full load.

Open (each listed in `signoff/pending`):
- Setup: -5.035 ns on the AXI4-Lite read decode and -2.969 ns on a curve
  lookup, from weak gates on wires that the last global route lengthened.
- Hold: up to 0.189 ns on 82 to 132 endpoints. The timing ECO on the routed
  database did not finish (runs/route-1.rst), so the flow has no post-route
  hold repair.
- Electrical: slew and SRAM output load misses, ports without buffers; four
  register clock pins over 150 ps slew at the typical corner.
- One VDD to VSS short (routing and LVS), one antenna net. DRC had not
  finished two parts of the extra rules when route-1 was recorded, so the
  run has no verdict yet.
- RTL against the final netlist: 13 registers unmatched.
- Mutants over all modules: 24 of 30 caught against a bar of 26.
- Kit-update ECO (runs/eco-1.rst): setup -0.580 ns on the read decode, one
  hold miss of 0.056 ns, three SRAM outputs over 64 fF and eight register
  clock pins over 150 ps at the typical corner under the raised capacitance.
  Only the timing part of sign-off has run on the ECO database.
- The SRAM pin diodes that the kit's strict antenna reading wants.

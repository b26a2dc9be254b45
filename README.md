# Atrium-DIRCHK

Atrium-DIRCHK is the coherence directory checker of a CXL 3 multi-host
protocol analyzer, in ASAP7 at a 1.0 GHz core clock. Eight port partitions
(`dirchk_port`, one per host link) pair the link's M2S and S2M records into
coherence events and cross them to `core_clk`. The top (`dirchk_top`) merges
the eight event streams oldest-first, keeps a directory of an 8,192-line
window in eight 256x128 SRAMs, holds pending exclusive requests in four
128x64 SRAMs, logs violations in a 256x64 SRAM, and sends every event out of
the east edge with its verdict, one per core cycle. An AHB-Lite slave on
`fab_clk` sets the window and reads the log and the counters.

![Top level after routing](runs/images/dirchk_top_routed5_small.png)

The picture shows the routed top (run top-routed-5) with power, signal wires
and fill hidden: the eight partitions stacked on the west edge, SRAM column
A (directory s0 and pending-E) and column B (directory s1 and the log) on
either side of the spine, the spine's cells and the clock nets.

## Status

The design is **not signed off** as a whole. The port partition signs off:
its whole sign-off run gives SIGNOFF PASS (run port-signoff-6, commit
0899f4b, the same figures as run port-signoff-5). The top is routed to GDS
at full size (run top-routed-5, flow at commit b29d96b) and its whole
sign-off run gives SIGNOFF OPEN: 25 checks pass, and slack, ir, clocks and
electrical stay open. Every miss stands in `signoff/pending` with its figure
and cause, and the runs are recorded in `runs/`. Release 1.0 has not been made.

Closed in this round: the fab_clk to core_clk setup miss (a multicycle path
with a formal proof, `make check-ahb-hold`), the AHB inputs' shift hold, the
hold-buffer share (12.1 % to 3.53 %), the partition scan links' slew and
the sign-off record. Open: setup in the merge leaves (-46.3 ps at SS),
scan-input hold, slew inside the spine, the IR drop of the new rows between
partitions (2.86 %), one clock pin's slew, and the core_clk skew, SRAM lead
and fab_clk match after routing (runs/2026-12-23_top_closure.rst).

The RTL was frozen at commit 95a63b4. One change came after the freeze, in
commit cab4c3e, for the sign-off rtl check of the routed top: the merge's
parents rebuild the constant upper bits of a child's link number. The
partition's layout predates it and is unaffected, since the change lies in
the top's merge. An RTL change needs a reason from a report, a review or a
failing test, named in its commit.

One item of the top's sign-off is open for a fault of the command: its port
budgets count from the mean clock arrival of the top's own registers, and the
link inputs have none at the top, since they feed the partitions directly.
The top's link inputs are then timed from the port edge against each
partition view's own link-tree insertion (-215 ps at SS, -157 ps at TT,
-128 ps at FF). Two checks of the project stand in. The flat timing check
(`make check-flat-timing`) times the link inputs with their 400 ps and 20 ps
budgets from the mean arrival at the partitions' link registers, and passes
functional hold on run top-routed-5 (+7.4, +7.4 and +2.8 ps at SS, TT and
FF). `make check-top-hold` reads the sign-off run's own endpoint slacks and
gives the worst functional hold of the top without the link inputs. On run
top-routed-5 that is -15.6 ps at SS, -9.5 ps at TT and -11.7 ps at FF, on
scan inputs to the partitions, so the row does not hold for every other
endpoint yet, and the pending row says so.

## Targets and results

The table gives each target of the specification with the latest measured
figure and the run that produced it. Sign-off figures use extracted
parasitics and 5% OCV. Figures that rest on the SRAMs' typical-only model
are estimates.

| target | limit | measured | run |
|---|---|---|---|
| partition timing, func | slack not negative | setup +13.6 ps (SS), hold +4.2 ps (FF), +9.6 ps (TT) | sign-off, port-signoff-6 |
| partition timing, shift | slack not negative | setup +484 ps, hold +2.8 ps (FF) | sign-off, port-signoff-6 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | port-signoff-6 |
| top timing, func | slack not negative | setup -46.3 ps (SS, merge leaf); hold without link inputs -15.6 / -9.5 / -11.7 ps (SS / TT / FF); link inputs -215 ps (SS, a tool row), -157 ps (TT) | sign-off, top-routed-5 |
| top timing, shift | slack not negative | setup met, hold -38.7 ps (SS, scan inputs) | sign-off, top-routed-5 |
| flat timing, func | slack not negative | setup -46.3 ps (SS); hold +7.4 ps (SS), +7.4 ps (TT), +2.8 ps (FF) | make check-flat-timing, top-routed-5 |
| top core_clk tree | 600 ps, 100 ps skew | 549.8 ps, 111.6 ps skew at SS (99.7 ps at FF) | make check-clocks-top, top-routed-5 |
| hold buffers | under 8% / 10% of cell area | 1.91% partition, 3.53% top (1,984 buffers) | make check-hold-share, top-routed-5 |
| sustained verdicts | 990 per kcycle | 1000 per kcycle | bench +test=workload |
| partition latency, pin to FIFO write | 6 lnk_clk cycles | 5 | make check-latency |
| merge choice to east pin | constant, at most 8 core cycles | 6, one value | make check-latency |
| partition cells | about 24,000 | 24,438 synthesized, 27,164 placed | sign-off, port-signoff-6 |
| partition utilization | 58% | 63.2% after tree and repair | sign-off, port-signoff-6 |
| partition outline | about 3:1 | 158.436 x 52.920 um (2.99:1), 8,384 um2 | port-routed |
| top outline | about 2:1 | 237.924 x 482.220 um (2.03:1), 114,732 um2 | top-routed-5 |
| SLVT cells | at most 28% | 9.95% partition, 11.43% top | make check-vt-share, top-routed-5 |
| scan chains | at most 1,000 flops, every chain flushes | 912 to 913 (lnk_clk), 851 (core_clk); 9 and 79 chains flush | make check-scan-shift, top-routed-5 |
| lnk_clk tree, partition | 350 ps, 80 ps skew | 314 ps, 28.5 ps at SS | make check-clocks-port |
| core_clk tree, partition | about 150 ps, 80 ps skew | 196 ps, 12.2 ps at SS | make check-clocks-port |
| static IR drop, partition | 1.0% per rail | 0.37% | sign-off, port-signoff-6 |
| static IR drop, top | 2.0% per rail | 2.86% VDD (estimate: SRAM power as the specification assumes it) | sign-off, top-routed-5 |
| mutants, top draw | 85% / 70% | sign-off mutants check passes | sign-off, top-routed-5 |
| mutants, partition draw | 85% / 70% | 28 of 30, 19 of 20 | sign-off, port-signoff-6 |
| coverage | 90% lines and branches | sign-off coverage check passes | sign-off, top-routed-5 |

## Using it

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, mutants and coverage checks on the top and coverage on the partition,
the partition's flow through placement with its constraint and floorplan
checks, the early sign-off of both levels, and the top's synthesis. The
wall time of the last dry run on a clean clone with an empty HOME is given
in the run table (runs/runs.rst).

`make signoff` builds both levels from a clean checkout to GDS (port-gds,
the partition's views in top-port-views, top-gds), runs the sign-off command
whole on each and then `make checks`, the project's own checks on the final
databases. The partition's sign-off run goes beside the top's flow, and both
runs write their figures to runs/signoff.csv (`--record`). The release run is
`make signoff PORT_SIGNOFF_ARGS=--release`, which applies the release bars to
the partition, the level with no open row, against its recorded figures. It takes several
hours. Other targets are `make model` (Murphi
protocol models, outside CI, needs the Debian package rumur), the stage
targets port-place to port-gds and top-synth to top-gds, port-image and
top-image.

`make handoff` collects the views that chip integration receives, for each
level, into build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
and the SDC of both modes. It reads the final databases that `make signoff`
leaves and fails on any missing or empty file. The Integration Notes
describe the views and what the chip must provide.

Tools the project needs: the machine's sign-off command `signoff`, which is
the project's sign-off and the only judge of SIGNOFF PASS,
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in),
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for the
models.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file: common/, port/, top/, macros/ (SRAM simulation models) |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model and its tests, murphi/ the protocol models |
| constraints/ | SDC of both levels by mode |
| flow/ | ORFS configuration and the project's Tcl hooks, common/ shared by both levels |
| scripts/ | CI and the project's own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, models, verification, flow, checks, review |
| runs/ | run table, run records and layout pictures |

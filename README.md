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

![Top level after routing](runs/images/dirchk_top_defects1_small.png)

The picture shows the routed top of main (run defects-1) with
power, signal wires and fill hidden: the eight partitions stacked on the
west edge, SRAM column A (directory s0 and pending-E) and column B
(directory s1 and the log) on either side of the spine, the spine's cells
and the clock nets.

## Status

**The partition of main signs off. The top of main is laid out to GDS, its
sign-off run is open on the tool row alone, as release 1.0's, and every
project check passes on it; main is therefore in release 1.0's state, not
signed off as a whole for the tool row (below).** Since run release-7, main
mends three design defects and one constraint comment:

* an S grant while another host holds E went unreported after a BIRsp:
  BIRspE and BIRspEBlk now make their own event, BIRSP_E, which takes
  nothing from the owner, and BIRSP_S clears the exclusive flag only when
  its host is the owner;
* a block BISnp updated one line of its block: the BI table keeps each
  entry's pending lines, block and line-by-line BIRsps (LowAddr) answer
  them, and an event of several lines leaves the partition as one event per
  line;
* the AHB slave's reset rested on its unreset phase register, so control
  outputs stayed unknown in a four-state netlist simulation: the reset
  path no longer reads it, and `make check-xprop` now runs on a generic
  netlist too;
* the partition's functional SDC named the scan chains wrongly in a comment.

The Interface and Design Specifications, the reference and Murphi models and
the testbench follow (directed cases for each defect, each failing on the
RTL before the mend), and the top flow now writes the partition views'
setup arcs at the input slew that the top must keep and judges the
touch-up's fab_clk step on the crossing pairs.

Run defects-1 (runs/2026-12-26_defects1.rst) lays out this RTL from an
empty build folder, in four starts with stage stamps. Every ECO of the
layout is a scripted stage of the flow (route repair of the partition,
ECO, touch-up and threshold-voltage swaps of the top), so no script or
patch of an earlier ECO is left outside the build.

* The partition signs off: SIGNOFF PASS with the release bars
  (`signoff run --release`, 28 checks), setup +10.3 ps at SS, hold +6.1 ps
  at FF, 5.53 mW at the workload. Its route repair stage gives the driver
  of any pin over 300 ps of slew its SLVT twin on the extracted routed
  database (one buffer in this run, commit fb3c21c).
* The top is laid out to GDS on the final partition views. Its whole
  sign-off run (`signoff run signoff/dirchk_top.toml --record`) gives
  SIGNOFF OPEN with 28 checks passed: the only open item is the link
  inputs' functional hold, the tool row below. Setup +13.3 ps at SS, shift
  hold +6.7 ps at FF, clock slew 59.7 ps (limit 60), 99.10 mW, IR drop
  0.54 %, DRC and LVS pass. Each routing pass of its ECO and touch-up
  stages rips up u_port0's 130 east-edge nets and, after a DRT-1231,
  routes every net again (commit 3db7d85); in this run every pass routed
  in its first attempt.
* Every project check passes on both levels (`make checks-layout`, 134
  CHECK lines, and `make check-top-hold`). Four of them missed on the
  touched top (fab_clk against core_clk 32.4 ps at SS, one bank-2 SRAM
  lead at FF under 28 ps, flat functional setup -1.2 ps at SS and hold
  -2.2 ps at FF); the swap stage top-swap (commit 5cd718a, Top Floorplan,
  section 8.2) mends them with ten threshold-voltage swaps on the routed
  database, chosen on flat timing of that result (trial swap-1): 20.4 ps,
  31.9 ps, +10.6 ps and +1.5 ps. The flat hold at FF is thin: +1.5 ps on a
  partition output into the merge, which the top's sign-off, timed against
  the partition's view, passes at +6.7 ps.

Release 1.0 (below) is the release and carries the three defects. Release
1.1 (power, run release-7, runs/2026-12-26_release7.rst) is not shipped:
its top misses fab_clk against core_clk (48.8 ps at SS, bound 30) and the
flat functional setup (-49.2 ps at SS), and it also carries the defects.

**Release 1.0** is commit de067ec, by run release-5 (record
runs/2026-12-25_release5.rst): `make signoff PORT_SIGNOFF_ARGS=--release`
in a clone whose build folder was empty when the run began, made in two
starts in that clone and build folder. The first, at commit be75bed, built
every stage of both levels to GDS; the second, at de067ec, whose stage
inputs are be75bed's, found every stage up to date and ran both levels'
sign-off runs whole and every project check. Every figure below comes from
that run unless another run is named.

Release 1.0 is **not signed off as a whole**: its partition signs off, and
its top has one open item of the sign-off command, a tool row (below).

* The port partition signs off: SIGNOFF PASS with the release bars
  (`signoff run --release`, 28 checks).
* The top is laid out at full size and its whole sign-off run gives
  SIGNOFF OPEN with 28 checks passed: the only open item is the link
  inputs' functional hold, a tool row (below). Setup, shift hold, clock
  slew and port skew, electrical, IR drop, DRC, LVS and the check levels
  pass.
* Every project check of `make checks` passes (132 CHECK lines), among them
  the SRAM clock leads (35.2 to 59.0 ps at SS, 31.0 to 47.2 ps at FF,
  within 28 to 60 ps) and flat timing in both modes.

Closed by run release-4, and so in release 1.0: the SRAM clock leads
(61.2 ps at SS and 24.7 ps at FF in run release-3), by the touch-up stage
top-touch on the routed, extracted result (Top Floorplan, section 8.1), and the flat shift hold
(-14.7 ps at FF on scan_out[72] once the flat check timed the registers
behind clock gates, now +4.2 ps), by a scan_out hold repair against the
flat check's budget reference. Run release-3 closed fab_clk against
core_clk and the flat functional setup; run top-eco-3 the clock slew row
and the core_clk skew.

The RTL was frozen at commit 95a63b4. One change came after the freeze, in
commit cab4c3e, for the sign-off rtl check of the routed top: the merge's
parents rebuild the constant upper bits of a child's link number. The
change lies in the top's merge (rtl/top), which the partition's synthesis
does not read, so the partition is unaffected. An RTL change needs a reason from a report, a review or a
failing test, named in its commit.

One item of the top's sign-off is open for a fault of the command: its port
budgets count from the mean clock arrival of the top's own registers, and the
link clocks reach none at the top, since the link inputs feed the
partitions directly. The top's link inputs are then timed from the port edge
against each partition view's own link-tree insertion (-215.3 ps at SS,
-156.9 ps at TT, -128.1 ps at FF in run release-5; -197.0, -146.6 and
-118.4 ps in run defects-1). Two checks of the project stand in. The
flat timing check (`make check-flat-timing`) times the link inputs with
their 400 ps and 20 ps budgets from the mean arrival at the partitions' link
registers; it passes functional hold: +21.2, +13.0 and +2.3 ps at SS, TT
and FF in run release-5, and +27.1, +15.3 and +1.5 ps in run defects-1.
`make check-top-hold` reads the sign-off run's own
endpoint slacks and gives the worst functional hold of the top without the
link inputs: +25.3 ps at SS, +14.1 ps at TT and +7.0 ps at FF on run
release-5, and +27.1, +16.1 and +6.7 ps on run defects-1, so every other
endpoint passes. The row was tried again with signoff 1.6d in runs
release-5 and defects-1 and stays open.

## Targets and results

The table gives each target of the specification with the latest measured
figure and the run that produced it. The partition's figures come from run
defects-1, the layout of main's RTL (runs/2026-12-26_defects1.rst), and so
do the top's, except where a row names release-5, the release run of
release 1.0. Sign-off figures use extracted
parasitics and 5% OCV. Figures that rest on the SRAMs' typical-only model
are estimates.

| target | limit | measured | run |
|---|---|---|---|
| partition timing, func | slack not negative | setup +10.3 ps (SS), hold +6.1 ps (FF), +15.7 ps (TT) | sign-off, defects-1 |
| partition timing, shift | slack not negative | setup +480 ps, hold +6.1 ps (FF) | sign-off, defects-1 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 28 checks | defects-1 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass; open slack (tool row only) | defects-1 |
| top timing, func | slack not negative | setup +13.3 ps (SS), +229.8 ps (TT), +344.7 ps (FF); hold without link inputs +27.1 / +16.1 / +6.7 ps (SS / TT / FF); link inputs -197.0 ps (SS, a tool row), -146.6 ps (TT), -118.4 ps (FF) | sign-off and make check-top-hold, defects-1 |
| top timing, shift | slack not negative | setup +401.4 ps (SS), hold +27.1 / +16.1 / +6.7 ps (SS / TT / FF) | sign-off, defects-1 |
| flat timing, func | slack not negative | setup +10.6 ps (SS), +229.8 ps (TT), +344.7 ps (FF); hold +27.1 ps (SS), +15.3 ps (TT), +1.5 ps (FF) | make check-flat-timing, defects-1 |
| flat timing, shift | slack not negative | setup +228.3 ps (SS); hold +27.1 ps (SS), +15.7 ps (TT), +6.1 ps (FF); no endpoint unconstrained | make check-flat-timing, defects-1 |
| core_clk skew across the hierarchy | 100 ps | 76.3 ps (SS), 67.1 ps (TT), 69.6 ps (FF) | make check-flat-timing, defects-1 |
| top core_clk tree | 600 ps | 563.7 ps, 76.3 ps skew at SS (350.3 ps, 69.6 ps at FF) | make check-clocks-top, defects-1 |
| fab_clk against core_clk | 30 ps | 20.4 ps (SS), 20.6 ps (TT, flat), 22.9 ps (FF) | make check-clocks-top, defects-1 |
| SRAM clock lead ahead of its bank | 28 to 60 ps (the project's clock check; planned about 40) | 43.1 to 57.3 ps (SS), 38.9 to 51.8 ps (TT, flat), 31.9 to 47.0 ps (FF) | make check-clocks-top, defects-1 |
| clock slew, top | 60 ps at TT | 59.7 ps | sign-off, defects-1 |
| hold buffers | under 8% / 10% of cell area | 1.82% partition (1,280, 93.3 um2), 6.06% top (3,618, 263.8 um2) | make check-hold-share, defects-1 |
| sustained verdicts | 990 per kcycle | 1000 per kcycle | bench +test=workload, sign-off defects-1 |
| partition latency, pin to FIFO write | 6 lnk_clk cycles | 5 | make check-latency, defects-1 |
| merge choice to east pin | constant, at most 8 core cycles | 6, one value | make check-latency, defects-1 |
| partition cells | about 24,000 | 25,700 synthesized, 28,320 placed | sign-off, defects-1 |
| top cells | about 16,000 | 25,421 synthesized, 32,892 placed | sign-off and make check-vt-share, defects-1 |
| partition utilization | 58% | 65.0% after tree and repair (59.7% at placement) | sign-off and make check-outline, defects-1 |
| partition outline | about 3:1 | 158.436 x 52.920 um (2.99:1), 8,384 um2 | defects-1 |
| top outline | about 2:1 | 237.924 x 482.220 um (2.03:1), 114,732 um2 | defects-1 |
| SLVT cells | at most 28% | 7.32% partition, 13.02% top | make check-vt-share, defects-1 |
| scan chains | at most 1,000 flops, every chain flushes | 930 to 931 (lnk_clk), 855 (core_clk), 9 chains flush in the partition; no chain fails at the top | make check-scan-shift, defects-1 |
| lnk_clk tree, partition | 350 ps, 80 ps skew | 322 ps, 48.2 ps at SS | make check-clocks-port, defects-1 |
| core_clk tree, partition | about 150 ps, 80 ps skew | 193 ps, 11.1 ps at SS | make check-clocks-port, defects-1 |
| static IR drop, partition | 1.0% per rail | 0.30% | sign-off, defects-1 |
| static IR drop, top | 2.0% per rail | 0.54% VDD, 0.50% VSS (3.8 mV; estimate: SRAM power as the specification assumes it) | sign-off, defects-1 |
| mutants, top draw | 85% / 70% | 90.0% / 100% (27 of 30, 20 of 20) | sign-off, defects-1 |
| mutants, partition draw | 85% / 70% | 93.3% / 95% (28 of 30, 19 of 20) | sign-off, defects-1 |
| coverage | 90% lines and branches | 99.8% lines, 99.4% branches (top); 99.5% lines, 99.4% branches (partition) | sign-off, defects-1 |

## Using it

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the tests of the hand-off report
scripts, the sign-off command's lock, design,
bench, mutants and coverage checks on the top and coverage on the partition,
the partition's flow through placement with its constraint and floorplan
checks, the early sign-off of both levels, and the top's synthesis. The
wall time of the last dry run on a clean clone with an empty HOME is given
in the run table (runs/runs.rst).

`make signoff` builds both levels from a clean checkout to GDS (port-gds,
the partition's views in top-port-views, top-gds), runs the sign-off command
whole on each, and `make checks`, the project's own checks on the final
databases. The partition's sign-off run goes beside the top's flow, the
top's run starts once it has ended, the checks run beside the top's run
(all but check-top-hold, which reads the run's timing tables and follows
it; output in build/checks.log), and both
runs write their figures to runs/signoff.csv (`--record`). The release run is
`make signoff PORT_SIGNOFF_ARGS=--release`, which applies the release bars to
the partition, the level with no open row, against its recorded figures.
From an empty build folder it took about 6.5 hours at 8 threads in run
release-5; in run defects-1 the partition to GDS alone took 2.2 hours and the
top from placement to the end of detailed route 1.3 hours, its ECO and
touch-up stages 3.5 hours and its sign-off run 48 minutes, so a whole run no
longer fits one six-hour session. Each stage keeps a stamp of its inputs'
hash, so a stopped run goes on from its first unbuilt stage. Other targets are `make model`
(Murphi protocol models, outside CI, needs the Debian package rumur), the stage
targets port-place to port-gds and top-synth to top-gds (top-eco, the ECO on
the routed database, top-touch, which sets the SRAM clock leads on the
ECO's extracted result, and top-swap, which changes the threshold voltage
of the cells that flow/dirchk_top/swaps.txt lists on the touched result,
lie between top-route and top-final), port-image and
top-image. `make power-estimate-port` and then `make power-estimate-top`
estimate each level's power at the workload from its clock tree database,
before routing: a gate-level run of the bench's workload gives every net's
activity, and OpenROAD reports typical power with placement parasitics
(within 0.7 % of the sign-off figure on release 1.0, runs/2026-12-25_power.rst).
`python3 scripts/power_table.py` splits a sign-off run's power by kind, by
unit and by instance.

`make handoff` collects the views that chip integration receives, for each
level, into build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
and the SDC of both modes. It reads the final databases that `make signoff`
leaves and fails on any missing or empty file. It also writes the tables
that the Integration Notes give for the views: clock insertion, worst port
arcs and the mean clock arrival that the port budgets count from. The Integration Notes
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

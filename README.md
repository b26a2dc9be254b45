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

![Top level after placement](runs/images/dirchk_top_trial_placed.png)

The picture shows the top after global placement: the eight partitions
stacked on the west edge, SRAM column A (directory s0 and pending-E, mirrored)
and column B (directory s1 and the log) on either side of the spine.

## Status

The design is **not signed off**. The RTL, testbench, models, constraints and
both levels through placement exist at full size; clock trees, routing, GDS
and the whole sign-off run are the next work. The RTL is not frozen yet.
Every miss stands in `signoff/pending`.

## Targets and results

The table gives each target of the specification with the latest measured
figure and the run that produced it. Figures at placement use ideal clocks
and placement parasitics. Figures that rest on the SRAMs' typical-only model
are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.000 ns | partition placed WNS +0.2 ps (core_clk), +254 ps (lnk_clk) at SS | port-trial-place, ac7f3be |
| top placed timing at SS | within 5% of the period | WNS +1.7 ps (core_clk, leaf compare-and-pop loop), every clock met | top-trial-place, caa4bb8 |
| sustained verdicts | 990 per kcycle | 1000 per kcycle | bench +test=workload, 3ab9891 |
| partition latency, pin to FIFO write | 6 lnk_clk cycles | 5 (RTL assertion) | bench, 3ab9891 |
| merge choice to east pin | constant, at most 8 core cycles | 6 (RTL assertion) | bench, 3ab9891 |
| partition cells | about 24,000 | 24,437 synthesized, 24,181 placed | port-trial-place |
| partition utilization | 58% | 58% | port-trial-place |
| partition outline | about 3:1 | 158.4 x 52.9 um (2.99:1) | port-trial-place |
| SLVT cells | at most 28% | 8.7% partition, 11.9% top (placed) | port-trial-place, top-trial-place |
| scan chains | at most 1,000 flops | 912 to 913 (lnk_clk), 851 (core_clk) | port-trial-place |
| mutants caught | 26 of 30 (all), 14 of 20 (control) | 26 of 30, 20 of 20 | signoff mutants, default draw |
| hold buffers | under 8% / 10% | not measured (no clock tree) | |
| insertion, skew | 350 / 600 ps, 80 / 100 ps | not measured (no clock tree) | |
| static IR drop | 3% per rail | not measured | |

## Using it

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench and mutants checks on the top, the partition's flow through placement
with its constraint and floorplan checks, the early sign-off of both levels,
and the top's synthesis. On a clean clone with an empty HOME it took 11.6
minutes on this 15-core machine, with the mutants (5.9 minutes) beside the
flow. Other targets are `make model` (Murphi protocol
models, outside CI, needs the Debian package rumur), `make port-place`,
`make top-place`, and `make checks` (the project's own checks on the final
databases).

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

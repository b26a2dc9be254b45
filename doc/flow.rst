.. ============================================================================
.. flow.rst                 Port partition floorplan, scan and flow
.. ============================================================================

==========================================
Atrium-DIRCHK Port Partition Physical Flow
==========================================

1 Partition
===========

The port partition dirchk_port is hardened once and placed eight times in
dirchk_top. It is built flat in ASAP7 on OpenROAD-flow-scripts, with the
project's own hooks for die sizing, pins, scan, taps, power grid and timing
repair. Link records enter on the west edge in lnk_clk, events and counters
leave on the east edge in core_clk, and the scan ports are on the south edge.

Two functional clocks and the shift clock meet at the partition. Each
functional clock passes a root mux (dirchk_clk_mux) that selects scan_clk
when test_mode is 1. The clocks are given below, with their setup and hold
uncertainties in ps.

.. table:: Clocks

   ========= =========== ====== ====== ====== ===============
   clock     period (ps) setup  hold   mode   root
   ========= =========== ====== ====== ====== ===============
   lnk_clk   999.7       30     10     func   u_lnk_clk_mux
   core_clk  1000        30     10     func   u_core_clk_mux
   scan_clk  10000       300    10     shift  both muxes
   ========= =========== ====== ====== ====== ===============

The main figures of the placed partition are listed below. They come from the
flow through placement of the RTL with TRACKER_ENTRIES = 32. The synthesis
figures are those of release 1.1's RTL, with the record registers' clock
gates (run power-1).

.. table:: Placed partition

   ============================ ===================================
   figure                       value
   ============================ ===================================
   cells after synthesis        24,866 (8,148 flops, 73 clock gates)
   cell area after synthesis    4,025.2 um2
   die                          158.436 x 52.920 um (aspect 2.99)
   core                         156.276 x 50.760 um
   utilization at placement     57.9 %
   worst setup slack, slow      +0.7 ps (core_clk), +236.1 ps (lnk_clk)
   worst hold slack, fast       +12.5 ps (ideal clocks)
   ============================ ===================================

2 Synthesis
===========

Yosys reads the RTL through its built-in slang front end and maps it flat at
the slow corner (CORNER = WC), so that ABC sizes logic against slow cells.
The Vt list is LVT, RVT, SLVT. The first Vt in the list is the one used for
the flops, ties and the tree's buffers, so those are LVT. The stock adder map is left
out and the coarse passes run without ABC (SYNTH_ARGS = -noabc), which keeps
the adders and comparators as fast gate trees.

Two wrappers are replaced by cell-mapped versions from flow/common. The
clock gate dirchk_clk_gate becomes one ICGx1_ASAP7_75t_L, with scan_en on its
SE pin. The root mux dirchk_clk_mux becomes an AO22x2 with an INVx2 on the
select, so that both roots keep fixed names (u_lnk_clk_mux.u_mux and
u_core_clk_mux.u_mux) for the tree builder and the scan stitcher. Register
names survive synthesis with a suffix that gives their type, such as
u_write.u_rptr_sync.stage1[0]$_DFF_P_, and the SDC finds them by pattern.

DFFHQx4 is given as a dont-use cell on make's command line, because the
platform overwrites DONT_USE_CELLS and DFFHQx4 has no scan twin. Every flop
then maps to DFFHQNx1. The synthesized netlist is summarized below.

.. table:: Synthesized cells

   ============== ======== =====================================
   group          cells    note
   ============== ======== =====================================
   all            24,866   4,025.2 um2
   flops          8,148    DFFHQNx1, LVT
   clock gates    73       ICGx1, LVT
   LVT            8,497    34.2 %
   RVT            14,004   56.3 %
   SLVT           2,365    9.5 %, limit 28 %
   ============== ======== =====================================

3 Floorplan
===========

3.1 Outline
-----------

The core is sized before the floorplan from the synthesized netlist, with
each flop counted as the scan flop that replaces it, at a utilization U of
58 %. The scan swap adds 0.0729 um2 to each flop (SDFHx1 0.3645 um2 against
DFFHQNx1 0.2916 um2).

    A = (3995.2 + 8148 x 0.0729) / 0.58 = 4589.2 / 0.58 = 7912 um2

The die, not the core, keeps the aspect ratio r = 3, because the top stacks
partitions by their outlines. With a core margin m on every side, the die
height h solves r h^2 - 2m(r + 1) h + 4m^2 - A = 0, which gives h = 52.80 um
for m = 1.08 um. The core height is then rounded up to whole rows of 0.270 um
and its width to whole sites of 0.054 um.

.. table:: Outline

   ======== ========== ========== ============ ============
   area     x0 (um)    y0 (um)    x1 (um)      y1 (um)
   ======== ========== ========== ============ ============
   die      0          0          158.436      52.920
   core     1.080      1.080      157.356      51.840
   ======== ========== ========== ============ ============

The margin of 1.08 um is four rows and twenty sites. It holds the pins and
their access off the rows and keeps the end caps clear of the die edge. The
core holds 188 rows of 2,894 sites.

The outline was then frozen with the top's floorplan, and floorplan.mk gives
it as FLOORPLAN_DIE, which core_size.tcl takes in place of the derived die.
Release 1.1's clock gates raised the synthesized area to 4,025.2 um2, for
which the derivation gives a die of 8,453 um2, over the 8,400 um2 goal of the
outline (run release-6). With the frozen die the utilization at the
floorplan is 58.2 %.

3.2 Pins
--------

Pins are placed by flow/common/place_pins.tcl from the ordered lists in
flow/dirchk_port/floorplan.mk. Each edge's list is spread evenly between
2.16 um corner keep-outs, each pin centred on a routing track, and the pins
are fixed so that the flow's own pin placer leaves them. Lists run north to
south on the west and east edges and west to east on the south edge, and a
bus is placed from its highest bit. The edges are given below.

.. table:: Pin edges

   ====== ====== ===== ============================================= =========
   edge   layer  pins  order                                         pitch (um)
   ====== ====== ===== ============================================= =========
   west   M4     260   m2s_valid, m2s_rec, lnk_clk, lnk_rst_n,       0.187
                       s2m_valid, s2m_rec
   east   M4     131   evt_valid, evt_data, evt_pop, core_clk,       0.374
                       core_rst_n, lnk_live, cnt_sel, cnt_data
   south  M5     21    scan_in[c] and scan_out[c] for c = 0 to 3,    7.344
                       scan_clk, test_mode, scan_en, then c = 4 to 8
   ====== ====== ===== ============================================= =========

The west pitch is 3.9 M4 tracks of 0.048 um. lnk_clk sits at the middle of
the west edge, so that the link tree starts at the centre of its edge, and
core_clk sits between the event pins and the counter pins.

Each root mux is fixed in the row beside its clock pin before global
placement (flow/common/clock_roots.tcl), at x = 1.188 um for lnk_clk and
x = 156.708 um for core_clk. Left to the placer, both muxes sat near the
scan pins on the south edge, 60 um from lnk_clk and 100 um from core_clk, and
each functional clock crossed the partition twice. Chain c has its
two pins side by side, below the part of the partition that its flops
occupy.

3.3 Taps and layers
-------------------

Taps and end caps are TAPCELL_ASAP7_75t_L. tapcell puts a tap every 50 um
along a row and staggers the next row by 25 um (TAP_DISTANCE = 25), so every
cell lies within 25 um of a tap in its own row and within 12.5 um along a
shared well, inside the kit's 30 um. Signal routing is limited to M1 to M5
(MAX_ROUTING_LAYER = M5), and clocks use M4 and M5.

3.4 Power grid
--------------

The grid of flow/common/pdn.tcl has followpin rails of 0.018 um on M1 and M2
at every row edge, and VDD and VSS straps on M5 of 0.120 um, 0.072 um apart,
every 5.40 um. The M5 straps are the partition's supply pins. The top crosses
them with its M6 straps and joins them by vias, so no strap reaches the die
edge and the south pins on M5 stay clear of them. The rails reach the straps
through stacked vias at every crossing.

The grid is sized for a static drop well below the partition's share of
1.0 % per rail. The estimate below uses 20 mW at 0.63 V, which is 32 mA
(placement gave 16 mW at 20 % activity with ideal clocks), so the current
density is J = 32 mA / 7,932 um2 = 4.0 uA/um2.

* A rail pair (M1 and M2 in parallel, 27.9 ohm/um) carries the current of one
  row, i = J x 0.27 um = 1.08 uA/um, and is fed at both ends of each 5.4 um
  span. Its drop is i R L^2 / 8 = 0.11 mV.
* A strap carries the current of its 5.4 um column, 21.6 uA/um, on 3.9 ohm/um.
  With the top's M6 straps every 10.8 um, its drop is 1.2 mV.

The sum, 1.3 mV, is 0.2 % of 0.63 V. The drop that sign-off measures on the
routed partition supersedes this estimate.

4 Scan
======

Every flop becomes a scan flop. OpenROAD's scan_replace crashes on this kit,
so flow/common/scan_swap.tcl swaps each DFFHQNx1, x2 or x3 for the SDFH of the
same drive and Vt after the floorplan, keeping its name and its D, CLK and QN
nets. SE goes to scan_en. SI is tied to the flop's own QN until stitching,
which keeps every SI driven. The swap destroys the old flops, so the SDC is
cleared and read again against the new ones.

After global placement, flow/common/scan_stitch.tcl stitches the chains. A
flop belongs to the functional clock port found behind its CLK pin, through
buffers, inverters, clock gates and the root mux. Chains 0 to 7 are lnk_clk
chains and chain 8 the core_clk chain. A domain's flops are cut into vertical
slices of equal count, one per chain from west to east. Within a slice the
flops behind each clock gate are kept together, because every crossing from
one clock branch to another is a hold risk once the tree is built, and each
group is walked in lanes of 3 um, up and down in turn. Each chain port gets
its own BUFx2 at its pin. No chain ends on a synchronizer's first stage,
which is a flop whose D comes from another domain's flop or from lnk_rst_n or
core_rst_n. Where the walk would end on one, the last other flop is moved to
the end.

SDFH has only QN, so every stage inverts the shifted data. The stitcher
writes the chain list to results/asap7/dirchk_port/base/scan_chains.json in
the build folder. It names each chain's clock, ports and length, and lists
its flops from scan_in to scan_out by their netlist names, with inverting set
to true. After n flops the value at scan_out is the value shifted in, inverted
n times. The chains of the current RTL are listed below.

.. table:: Scan chains

   ========= ========= =============== ========
   chains    clock     flops each      limit
   ========= ========= =============== ========
   0 to 7    lnk_clk   912 to 913      1,000
   8         core_clk  851             1,000
   ========= ========= =============== ========

The link domain has 7,297 flops, so PORT_LNK_CHAINS = 8 in dirchk_pkg gives
the partition nine scan ports and the top 79.

5 Constraints
=============

5.1 Modes
---------

constraints/dirchk_port.func.sdc and dirchk_port.shift.sdc are the sign-off
modes. Both are in ps and fF, carry 5 % early and late derates on cells and
nets, drive every input from BUFx2_ASAP7_75t_R and load every output with
10 fF. Port budgets count from the registers' mean clock arrival through
/opt/signoff/sdc.tcl. The SDCs name only ports and leaf pins of the flat
netlist, found by pattern. The clock ports are driven too, so the
partition's timing views must be written from a copy without
set_driving_cell, or every arc of the view carries the driver's delay. The
views' arcs are scalars at the input slew of the SDC that writes them. The
setup arcs of cnt_sel, evt_pop and core_rst_n, which the top drives over its
own routes, are written at 40 ps of input slew (hold arcs at zero), and
those pins carry max_transition 40 ps in the views, so that the top's
repair and sign-off keep to that slew (flow/top.mk, view_slew.tcl). At zero
slew the view timed u_port7/cnt_sel[1] 56 ps earlier than the flat netlist
in run release-7. In trial view-slew-1, on run defects-1's placed
partition, the slow view's setup arc of cnt_sel[1] is 403.6 ps at zero
slew, 411.0 ps at 40 ps and 415.0 ps at 80 ps. The two modes differ in the settings below.

.. table:: Mode settings

   ======= ============================ =====================================
   mode    case analysis                timed
   ======= ============================ =====================================
   func    test_mode 0, scan_en 0,      lnk_clk, core_clk
           scan_clk 0
   shift   test_mode 1, lnk_clk 0,      scan_clk, with scan_en as an input
           core_clk 0
   ======= ============================ =====================================

OpenSTA launches nothing from an SDFH whose SE is held at a constant 1, so
shift mode times scan_en as an input on scan_clk. This also times the capture
cycles between shifts.

The flow reads constraints/dirchk_port.flow.sdc, which reads the functional
file with test_mode and scan_en left free and adds scan_clk, logically
exclusive with the functional clocks, and the shift budgets of the scan
ports. Repair then sees the functional and the shift paths in one session.

5.2 Port budgets
----------------

The budgets of the functional mode are given below. The shift mode gives
4,000 ps in and out of the 10 ns period to every port, with 20 ps minimum
input delay and -20 ps minimum output delay.

.. table:: Functional port budgets

   ======================== ====== ========= ======== ========= ==================
   ports                    clock  max (ps)  min (ps) direction reason
   ======================== ====== ========= ======== ========= ==================
   m2s_*, s2m_*             lnk    430       20       in        top adds a buffer
   evt_pop                  core   700       20       in        drives enables only
   cnt_sel                  core   500       20       in        selects before a
                                                                register
   evt_valid, evt_data      core   800       -20      out       from flops
   cnt_data, lnk_live       core   800       -20      out       from flops
   scan_in[0..7]            lnk    500       20       in        static in func
   scan_out[0..7]           lnk    500       -20      out       static in func
   scan_in[8], scan_out[8]  core   500       20, -20  in, out   static in func
   ======================== ====== ========= ======== ========= ==================

cnt_data and lnk_live take the event port's budget. The top reads cnt_data
on fab_clk with wait states, but these budgets need no multicycle path at
either level.

5.3 Exceptions
--------------

Every path between lnk_clk and core_clk ends in a two-flop synchronizer or at
a FIFO row that is read only after its pointer has been synchronized. Each
crossing has its own set_max_delay -ignore_clock_latency and set_false_path
-hold. The bound of 900 ps, below the 999.7 ps source period, keeps a Gray
code from showing two steps at once and a row stable before it is read.
The asynchronous resets lnk_rst_n and core_rst_n reach only reset
synchronizers in both domains and are bounded to 1,000 ps, the limit
max_delay_ns. The exceptions are listed below.

.. table:: Crossings

   ============================= ============== =============================== =====
   crossing                      from           to                              ps
   ============================= ============== =============================== =====
   FIFO write pointer            lnk_clk        u_read.u_wptr_sync.stage1*/D    900
   FIFO read pointer             core_clk       u_write.u_rptr_sync.stage1*/D   900
   FIFO rows                     u_write.g_row  core_clk                        900
   Gray counters                 lnk_clk        u_readout.u_sync.stage1*/D      900
   link request, write ack       lnk_clk        u_reset.u_to_core.stage1*/D     900
   core hold                     core_clk       u_reset.u_to_lnk.stage1*/D      900
   lnk_rst_n                     port           both reset synchronizers        1000
   core_rst_n                    port           both reset synchronizers        1000
   ============================= ============== =============================== =====

6 Placement
===========

Global placement is timing driven at a target density of 0.66. The chains are
stitched right after it, and the flow buffers and resizes for slew and
capacitance. After detailed placement flow/common/place_repair.tcl runs one
setup repair on the legal placement, legalizes again and joins the supply
pins of every cell added since the grid was built.

The placed slack of each mode at the slow corner (setup) and the fast corner
(hold) is given below, with ideal clocks and placement parasitics.

.. table:: Placed slack

   ====== ========== ========== ========= ========== =========
   mode   group      setup (ps) TNS (ps)  hold (ps)  failing
   ====== ========== ========== ========= ========== =========
   func   lnk_clk    +236.1     0         +12.8      0
   func   core_clk   +0.7       0         +12.5      0
   func   crossings  +447.9     0         none       0
   shift  scan_clk   +4,789.2   0         +12.5      0
   ====== ========== ========== ========= ========== =========

The worst setup paths are port paths of the core side. A cnt_data bit leaves
its flop through the QN inverter and the output buffer in 169 ps, of the
170 ps that the 800 ps budget and the uncertainty leave. cnt_sel crosses the
9:1 counter select, a 28-load select buffer and the Gray to binary step into
u_readout.block_suffix_q. evt_pop crosses the take logic and the pointer
increment into u_read.rptr_gray and u_read.rptr_bin. All of them sit within
5 ps of their budgets. The worst link path runs from
u_tracker.match_forward_l2 through the tracker's hit select into
u_tracker.match_data_l3. At placement the partition holds 24,184 cells,
8.8 % of them SLVT.

7 Clock Tree
============

The tree is built from BUFx12_ASAP7_75t_L with clock wires estimated on M5
(19 ohm/um), since the platform's estimate of 51 ohm/um makes the builder
insert more delay than the routed tree needs. The targets are at most 350 ps
of insertion for lnk_clk, about 150 ps for core_clk inside the partition, and
at most 80 ps of skew in each. Timing repair in the tree stage is left to
flow/common/post_cts.tcl, which reads the SDC again with the tree built, so
that port budgets count from the tree's mean arrival, and then repairs setup
and hold with a hold margin of 10 ps, legalizes and reports each tree's
latency and skew.

A first run of the tree stage met setup and then inserted 5,362 hold buffers,
8.0 % of the cell area, before stopping at RSZ-0060. Nearly all were on
shift paths, where most chain steps crossed from one clock branch to another.
With the flops of each clock gate kept together, the chains cross branches
16 to 59 times each instead of 390 to 993 times.

With the root muxes fixed beside their clock ports (section 3.2) and the
tree's buffers padded by four sites on each side before the last
legalization, the tree stage of the routed run gave the figures below, at the
slow corner with placement parasitics.

.. table:: Tree stage

   ============================ ============================= ===============
   figure                       routed run                    first trial
   ============================ ============================= ===============
   lnk_clk insertion, skew      278 to 354 ps, 76 ps          277 to 367 ps
   core_clk insertion, skew     190 to 233 ps, 43 ps          214 to 258 ps
   setup after repair           +0.1 ps                       -2.6 ps
   hold buffers                 1,222 (1.8 % of the area)     1,176
   ============================ ============================= ===============

The insertion counts from the clock port and includes about 50 ps of the
BUFx2 that drives it in the SDC and 50 to 60 ps in the AO22x2 root mux, which
drives a 13 to 15 fF net at 85 to 100 ps of slew. lnk_clk stays within 4 ps
of its 350 ps limit, and the core_clk tree is about 80 ps deeper than the
150 ps that the top's budget assumes. A buffer after each root mux is the
next step for both.

8 Flow and Checks
=================

flow/flow.mk defines one make target for each stage. A stage runs when the
hash of its inputs differs from its stamp in build/dirchk_port/stamps, and the
stamp of the stage before is one of its inputs, so a change restarts the flow
at the first stage that reads it. File dates play no part. Runs use 8
threads, and global placement gave the same database in two runs. The
targets are listed below.

.. table:: Make targets

   ============== ====================================== ================
   target         inputs beside the stage before          time
   ============== ====================================== ================
   port-synth     RTL, config.mk, synth.mk, wrappers      0.8 min
   port-floorplan floorplan.mk, SDCs, floorplan hooks     1.1 min
   port-place     place.mk, clock roots, stitch, repair   5.4 min
   port-cts       cts.mk, SDCs, tree hooks                3.2 min
   port-route     router rounds (20)                      97 min
   port-repair    route_repair.sh, .tcl, eco_route.tcl,   0.2 min with
                  eco_extract.tcl                         nothing to mend,
                                                          over 30 min a
                                                          routing attempt
   port-final     none                                    3 min
   port-gds       none                                    0.1 min
   port-abstract  none                                    not used
   port-check     placed database                         2 min
   port-image     final database (PORT_IMAGE_STAGE)       under 0.1 min
   ============== ====================================== ================

port-repair clears router markers that port-route leaves after its 20
rounds: it rips up the nets that the router's marker report names, routes
them again in both routers' incremental modes with every other wire held,
and fails if a marker is left. Its result replaces 5_route.odb. A detailed
route that stops with DRT-1231 (a pin without an access point) on a net
that it did not touch is run again in a session of its own with that pin's
net ripped up from the start, up to four attempts (flow/common/drt_retry.sh,
called by route_repair.sh; tested with a stand-in for the flow in
scripts/test_flow_scripts.py, CI step flow_scripts). A rerun of the router in the stopped session (commit
6ffcb34) started from the stopped router's state and was taken out. In run release-6 the
router left two markers on one gated clock net of the tracker from round 13
on. On that database the first attempt stopped with DRT-1231 on
u_read.next_data[35]'s scan input; a second attempt with that pin's net
ripped up ran without the error, but still held two markers after six
router rounds (685, 639, 636, 16, 2 and 2 markers; 70 minutes at 4 threads)
and was stopped in its seventh
(trial rt-2, runs/2026-12-26_release7.rst). So the stage does not yet clear
those markers. In run release-7 the router left none, and the stage passed
the database on unchanged.

The stage also extracts the routed database, in a session of its own, and
gives the driver of every pin whose slew exceeds ROUTE_SLEW_LIMIT (300 ps,
the kit's 320 ps less the 4.4 % by which a slew at FF exceeded the same
pin's at SS in run defects-1) at a loaded corner its SLVT twin, whose
footprint and pins are the same, so that no wire is routed again.
Placement repair aims 20 % inside the limit on placement estimates, which
put that pin's slew far lower. In run defects-1 a BUFx10 placed by the
repair drove 43 loads at 0.321 ns at FF, and the partition's sign-off
failed on it. repair_design on the routed database, which estimates the
nets that it judges again, found nothing to mend there. An upsized buffer
moved its pins, and routing its two nets again left over 600 router
violations after three rounds. A swap inside the global router's
incremental mode left both nets open.

port-check is the CI part of the flow. It reads the placed database with each
mode's SDC in flow/common/check_placed.tcl and fails on an SDC object that
matches nothing, an SDC error, an unconstrained endpoint or any other
check_setup finding, an illegal placement or unplaced macro, and a supply pin
on no supply net or a supply net without a pin. It writes each mode's slack
and worst paths to check_MODE.rpt in the reports folder. It then runs
scripts/check_floorplan.tcl, which fails unless the utilization is within 3
points of 58 %, the die aspect within 5 % of 3, every port on its listed edge
and layer, every macro in the core, in its listed orientation and with a
2 um halo free of cells, the flow's top layer and every pin and supply wire
within signoff/dirchk_port.limits.toml, and every flop in exactly one chain
of its own clock, with at most 1,000 flops and an even number of inverters
between stages. From the RTL, the CI part took 8.9 minutes.

Each check was seen to fail on a deliberately damaged copy, as recorded
below.

.. table:: Checks on damaged inputs

   ================== ============================================ =============================================
   check              damage                                       result
   ================== ============================================ =============================================
   check_placed.tcl   stage9 in place of stage1 in one SDC pattern "SDC matches nothing", exit 1
   check_placed.tcl   output delays of cnt_data removed            check_setup finding, exit 1
   check_placed.tcl   one cell moved by 7 nm                       check_placement DPL-0033, exit 1
   check_placed.tcl   one VDD pin disconnected                     "supply pin ... is on no POWER net", exit 1
   check_floorplan    m2s_valid moved to the east edge             "m2s_valid is on east M4, not west M4", exit 1
   ================== ============================================ =============================================

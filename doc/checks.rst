.. ============================================================================
.. checks.rst               Project checks beside the sign-off command
.. ============================================================================

=============================
Atrium-DIRCHK Project Checks
=============================

1 Checks
========

The sign-off command judges each level on its own. It does not time the two
levels together, trace scan chains, simulate with unknown values, or measure
the outline and the hold-buffer and SLVT shares, and at the top it counts only
the top's own registers in the clock figures. The project's scripts listed
below measure these targets. The make targets are defined in
scripts/checks.mk, and ``make checks`` runs them all.

.. table:: Project checks

   ================== ================================= ========== ===========================================
   target             script                            tool       runs on
   ================== ================================= ========== ===========================================
   check-xprop        scripts/xcheck/xcheck.sh          Icarus     RTL and generic netlist of dirchk_top
   check-outline      scripts/outline.tcl               openroad   database of each level, floorplan to final
   check-hold-share   scripts/hold_share.tcl            openroad   database of each level
   check-vt-share     scripts/vt_share.tcl              openroad   database of each level
   check-clocks       scripts/clock_tree.tcl            openroad   database of each level after the tree
   check-flat-timing  scripts/flat_timing.tcl           sta        both levels' netlists and parasitics
   check-scan-shift   scripts/scan_shift/scan_shift.sh  Icarus     stitched netlists and chain lists
   ================== ================================= ========== ===========================================

check-outline, check-clocks and check-scan-shift also have one target for
each level (check-outline-port, check-outline-top, check-clocks-port and so
on), so that a level can be checked before the other has a database.

Every script prints one line per figure in the form
``CHECK name value limit status``, where the limit carries its comparison
(``<=80``, ``<8.0`` or a range such as ``55.0..61.0``) and the status is PASS
or FAIL. Lines that begin with ``note:`` explain a figure. A script exits with
a non-zero code when any figure fails. A missing file, tool, report or value
fails the figure that needs it, and never passes it.

2 Inputs
========

The targets read the flow's final views by default. The make variables below
override them, so that a check can run on an earlier stage.

.. table:: Make variables

   ================== ==================================================== =====================================
   variable           default                                              used by
   ================== ==================================================== =====================================
   CHECK_PORT_ODB     build/dirchk_port/results/.../6_final.odb            outline, hold, Vt and clock checks
   CHECK_TOP_ODB      build/dirchk_top/results/.../6_final.odb             outline, hold, Vt and clock checks
   CHECK_PORT_NET     build/dirchk_port/results/.../6_final.v              flat timing, scan shift
   CHECK_TOP_NET      build/dirchk_top/results/.../6_final.v               flat timing, scan shift
   CHECK_PORT_SPEF    build/dirchk_port/results/.../6_final.spef           clock checks, flat timing
   CHECK_TOP_SPEF     build/dirchk_top/results/.../6_final.spef            clock checks, flat timing
   CHECK_PORT_CHAINS  build/dirchk_port/results/.../scan_chains.json       scan shift
   CHECK_TOP_CHAINS   build/dirchk_top/results/.../scan_chains.json        scan shift
   CHECK_PORT_VIEWS   build/dirchk_top/port_views                          clock checks of the top
   CHECK_WORK         build/checks                                         simulations
   CHECK_THREADS      2                                                    openroad and sta
   ================== ==================================================== =====================================

The flow's final report extracts the parasitics once, for one process
corner, and writes them to 6_final.spef. The kit's extraction rules hold a
single model, so a SPEF for each corner would be the same file, and the
default reads 6_final.spef at SS, TT and FF. A SPEF path may contain the word
CORNER, which each run replaces by SS, TT or FF, so that a set of files named
by corner can be used instead. Each check session holds one corner, so a
SPEF read without a corner applies to every path that it times.

An empty SPEF variable makes the clock checks estimate the wires, from the
route guides of a globally routed database or else from placement. The flat
timing run then fails every figure.

3 Four-State Reset Simulation
=============================

The bench scripts/xcheck/xcheck_tb.sv drives every input of dirchk_top to a
known value and runs all clocks (core_clk at 1.000 ns, fab_clk at 2.000 ns
rising with every second rising edge of core_clk, the link clocks at 0.9997
and 1.0003 ns with their own phases, scan_clk at 10 ns). All resets are
asserted together from time zero for 11 ns, the minimum length of all resets
together in Interface Specification, section 8, with the AHB bus idle (HSEL
low). Each link sends an Idle record in every cycle and one exclusive
request at 600 ns. At 700 ns the bench reads STATUS and the LINKN_DROPPED
counter of every link over AHB-Lite.

The bench runs twice on the RTL and twice on a netlist of dirchk_top, once
with the resets and once without. The netlist comes from Yosys's generic
synthesis with -noabc, as in the flow, so that every if and case of the RTL
stays a mux and every flop a plain D flop, with the hierarchy kept. The
SRAMs are black boxes there and are simulated from their models. Every flop
starts unknown. Each mux is simulated by scripts/xcheck/xcheck_mux.sv, whose
output is unknown whenever its select is. That is stricter than a gate, which
gives a known output when both data inputs agree, but it shows a reset that
rests on an unreset register. In the RTL, an if on an unknown condition takes
its else branch, which hides such a reset.

The outputs are sampled at every falling edge of core_clk up to 1.2 us.
vrd_valid is watched from the second rising edge of core_clk after the reset
pins rise, and ahb_hreadyout and ahb_hresp from the second rising edge of
fab_clk. scan_out is watched once both resets have ended. The other verdict
fields and ahb_hrdata are data, which are not reset, so they are watched
from the first verdict and from the end of the first read. The figures are
given below. The netlist runs give the same figures under the prefix
xprop_netlist.

.. table:: Reset simulation figures

   ================================ ====== ===================================================================
   figure                           limit  counts
   ================================ ====== ===================================================================
   xprop_unknown_samples            <=0    samples in which a watched output is X or Z
   xprop_unknown_reads              <=0    of the nine reads, those that end with X or Z in HRDATA or HRESP,
                                           or not at all
   xprop_refused_reads              <=0    reads that end with ERROR, which a low lnk_live causes
   xprop_links_with_verdict         >=8    links whose request leaves as a verdict with known fields
   xprop_noreset_unknown_samples    >=1    unknown samples in a second run with the resets never asserted
   ================================ ====== ===================================================================

Only the top's pins are observed. STATUS carries every partition's lnk_live,
and a counter read is refused while that link's lnk_live is low. An unknown
evt_valid of a partition reaches vrd_valid through the merge, and a
partition that never raises it leaves its link without a verdict. The runs
without resets must show unknown outputs, or the check could not fail.
Icarus does not support concurrent assertions, so the RTL's own are skipped
(-gsupported-assertions) and the netlist is synthesized without them. The
check takes about four minutes, most of it in synthesis and the netlist
runs.

4 Outline
=========

The script reads one level's database at any stage from the floorplan on and
holds it to the outline, channel and layer targets of Design Specification,
section 5. The level is taken from the design name. The die and the core are
printed as notes with their corners, sizes and areas.

The aspect ratio is the long side of the die over the short one, width over
height for the partition and height over width for the top, and must lie
within 5% of 3 and 2. Utilization is the standard-cell area over the core
area less the macros, without taps, fillers and decaps. The judged figure
also leaves out the clock tree buffers (clkbuf_* and clkload*) and the hold
buffers (hold<N> and the HB cells), because the floorplan was not sized for
them. The figure is then comparable from placement to the final database, and
the share with those buffers is printed as a note. The top has no
utilization target, and its figure is a note.

At the top, the partitions are found by their master (dirchk_port) and the
SRAMs by their instance names, u_dir_bB_s0 and u_pend_bB in column A and
u_dir_bB_s1 and u_log in column B. A gap is measured between facing macro
edges, so an overlap gives a negative gap, which fails. The spine between the
SRAM columns and the gaps between the banks of column B hold rows of logic
rather than routing, and are printed as notes only.

The layer figures give the highest routing layer used by a signal wire, a
special signal wire or a route guide, by a signal pin, and by a supply wire
or supply pin. A via counts by its upper layer. The limits are top_layer and
top_supply_layer of the level's limits file (M5 for the partition and M7 for
the top). Before global routing only the pins and supply wires can be
judged, and a note says so. The figures are given below.

.. table:: Outline figures

   ================================== =========== ====== ==========================================================
   figure                             limit       level  measures
   ================================== =========== ====== ==========================================================
   outline_aspect_width_over_height   2.85..3.15  port   die width over height
   outline_aspect_height_over_width   1.90..2.10  top    die height over width
   outline_utilization_pct            55.0..61.0  port   cells without tree and hold buffers over the core
   outline_macros_outside_core        <=0         top    macros not wholly inside the core
   outline_macro_overlaps             <=0         top    pairs of overlapping macros
   outline_partitions                 ==8         top    dirchk_port instances
   outline_srams                      ==13        top    SRAMs in the two columns
   outline_partition_order_misses     <=0         top    places in the stack, u_port0 north to u_port7 south,
                                                         that hold the wrong instance
   outline_partition_orient_misses    <=0         top    partitions not in R0
   outline_partition_x_spread_um      <=0.2       top    spread of the partitions' west edges
   outline_partition_channel_um       0..10.0     top    widest gap between neighbouring partitions, none negative
   outline_west_strip_um              0..10.0     top    core west edge to the partition column
   outline_leaf_channel_um            0..10.0     top    partition column to SRAM column A
   outline_sram_orient_misses         <=0         top    SRAMs not MY in column A or not R0 in column B
   outline_sram_column_a_x_spread_um  <=0.2       top    spread of the west edges in column A
   outline_sram_column_b_x_spread_um  <=0.2       top    spread of the west edges in column B
   outline_sram_column_a_channel_um   0..10.0     top    widest gap between neighbouring SRAMs of column A
   outline_sram_column_b_east_um      0..10.0     top    column B to the core east edge
   outline_bank_misses                <=0         top    banks not stacked 0 to 3 from north to south, directory
                                                         SRAMs of a bank not level, or u_pend_bB not above
                                                         u_dir_bB_s0
   outline_signal_layer               <=M5, <=M7  both   highest layer of signal wires and route guides
   outline_pin_layer                  <=M5, <=M7  both   highest layer of signal pins
   outline_supply_layer               <=M5, <=M7  both   highest layer of supply wires and pins
   ================================== =========== ====== ==========================================================

The CI floorplan check (scripts/check_floorplan.tcl) measures utilization in
the same way. An empty FLOORPLAN_UTILIZATION leaves its figure unjudged,
which serves a level without a utilization target.

5 Hold-Buffer Share
===================

The script sums the area of the hold buffers and of all standard cells of
one level's database and gives the ratio. Taps, fillers and decaps are left
out, and so are the SRAMs and, at the top, the partitions. A hold buffer is
a cell whose instance name is hold<N>, the name that repair_timing -hold
gives, or a cell of the kit's delay cells (HB*) under any name. A buffer added
by hand in an ECO must keep the hold prefix to be counted. The limits are
those of Design Specification, section 6.5, as given below.

.. table:: Hold-buffer limits

   ============ ================== =============
   level        figure             limit
   ============ ================== =============
   dirchk_port  hold_share_pct     under 8%
   dirchk_top   hold_share_pct     under 10%
   ============ ================== =============

A database with no clock tree buffers (clkbuf_*) is taken from before the
tree. Its share is 0%, and a note says that hold repair has not run.

6 Threshold Voltage Share
=========================

The script counts the standard cells of one level by the suffix of their
master (_SL, _L and _R), with the same cells left out as in section 5. A
master of no known flavor fails the check. The SLVT share must be at most 28%
of the cells of each level, and the LVT and RVT shares are printed beside it.

7 Clock Trees
=============

The script reads one level's database after the tree, with the kit's Liberty
files of one corner and the functional SDC, and propagates the clocks. It
reads the SPEF when one is given. Otherwise it estimates the wires from the
route guides of a globally routed database, or from placement with clock
wires on M5 as the tree builder assumes them. It runs once at SS and once at
FF.

A sink is a register clock pin, an SRAM clock pin or, at the top, a
partition's clock pin. Its arrival is taken midway between its early and late
rise, which cancels the 5% derates. The insertion is the latest arrival
counted from the clock port, and the skew is the latest arrival less the
earliest. Every sink is rising-edge, so an inverting branch would read half a
period late and fail. The crossing figure is the largest difference between
the capture and launch arrivals over the timed paths from core_clk to fab_clk
and back. The limits are those of Design Specification, section 6.3, as given
below.

.. table:: Clock tree figures

   ======================================== =========== ===========================================
   figure                                   limit (ps)  sinks
   ======================================== =========== ===========================================
   clock_lnk_clk_insertion_CORNER_ps        <=350       partition registers on lnk_clk
   clock_lnk_clk_skew_CORNER_ps             <=80        partition registers on lnk_clk
   clock_core_clk_insertion_CORNER_ps       <=600       partition registers on core_clk
   clock_core_clk_skew_CORNER_ps            <=80        partition registers on core_clk
   clock_core_clk_own_insertion_CORNER_ps   <=600       top registers and SRAM pins on core_clk
   clock_core_clk_own_skew_CORNER_ps        <=100       top registers and SRAM pins on core_clk
   clock_fab_clk_insertion_CORNER_ps        <=600       top registers on fab_clk
   clock_fab_core_crossing_CORNER_ps        <=30        registers of the core_clk and fab_clk paths
   clock_sram_lead_min_CORNER_ps            >=28        SRAM clock pins against their bank registers
   clock_sram_lead_max_CORNER_ps            <=60        SRAM clock pins against their bank registers
   ======================================== =========== ===========================================

The partition's core_clk tree is built for about 150 ps, which a note
recalls. Its insertion counts toward the top's 600 ps and is judged flat, and
the partition's own figure is held to 600 ps because no deeper tree can pass
there. At the top the partitions are abstracts, so the core_clk figures there
cover the top's own sinks only. A database without clock tree buffers fails
every figure.

The SRAM clock pins are clocked about 40 ps ahead of their bank registers.
The lead is the mean arrival of a bank's registers (u_engine.g_bank[B].u_bank)
less the arrival at each of the bank's three SRAM clock pins. It must be at
least 28 ps, the hold shortfall of a balanced SRAM input at FF, and at most
60 ps, which leaves 40 ps of the 100 ps skew to the registers.

8 Flat Timing
=============

The script reads the top's netlist and the partition's netlist, links every
u_portN instance to the partition's module, and reads the top's SPEF and the
partition's SPEF once for each instance (read_spef -path u_portN). It reads
the top's SDC of the mode with the clocks propagated, as sign-off does. Each
session holds one mode and one corner, and the target runs both modes (func,
shift) at SS, TT and FF. Taps and fillers may stay black boxes, but any other
cell without a Liberty view fails the run.

Inside a partition, every path between its link clock and core_clk ends at a
synchronizer or at a FIFO row read after its pointer is synchronized. The
partition's constraints bound these paths without clock latency, so the
bound is the same as at the partition's own sign-off. The flat run therefore
takes each link clock as asynchronous to the other clocks.

The kit's clock gates (ICG cells) give their falling output arc the
condition (ENA) + (!ENA * SE), which OpenSTA then also applies to the rising
edge: with SE held at 1 in shift mode a gate passes no rising edge and every
register behind it is left untimed. The script therefore reads a copy of
each SEQ Liberty, written into FLAT_WORK (build/checks/flat), without that
condition, and fails if a copy drops none. It then counts the mode's
unconstrained endpoints (OpenSTA's check_setup), which must be none; a line
that it cannot parse fails the run. On run release-3's layout the kit's
views as they stand left 49,204 endpoints unconstrained in shift mode, and
the flat shift hold read -6.7 ps at FF; with the copies, none was left and
the same layout read -8.3 / -14.1 / -14.7 ps at SS / TT / FF, on scan_out[72]
alone. For each check the script names the worst endpoint, and prints a
missed path in full with its clock paths.

The figures are given below. Setup and hold are reported at every corner,
which includes hold at TT. The clock figures come from the functional mode.

.. table:: Flat timing figures

   ================================================ =========== =============================================
   figure                                           limit (ps)  measured over
   ================================================ =========== =============================================
   flat_unconstrained_endpoints_MODE_CORNER         <=0         every endpoint of the mode (a count)
   flat_setup_wns_MODE_CORNER_ps, _tns_             >=0         all paths of the mode
   flat_hold_wns_MODE_CORNER_ps, _tns_              >=0         all paths of the mode
   flat_clock_core_clk_insertion_CORNER_ps          <=600       every core_clk sink of both levels
   flat_clock_core_clk_skew_CORNER_ps               <=100       every core_clk sink of both levels
   flat_clock_lnk_clk_insertion_CORNER_ps           <=350       worst link, from the top port
   flat_clock_lnk_clk_skew_CORNER_ps                <=80        worst partition
   flat_clock_partition_core_clk_skew_CORNER_ps     <=80        worst partition
   flat_clock_fab_clk_insertion_CORNER_ps           <=600       top registers on fab_clk
   flat_clock_fab_core_crossing_CORNER_ps           <=30        registers of the core_clk and fab_clk paths
   flat_clock_sram_lead_min_CORNER_ps               >=28        SRAM clock pins against their bank registers
   flat_clock_sram_lead_max_CORNER_ps               <=60        SRAM clock pins against their bank registers
   ================================================ =========== =============================================

Without both SPEFs a note says that parasitics were not read, and every
figure fails whatever its value. A SPEF that is named but cannot be read
fails the run.

9 Scan Shift
============

The script flushes a pattern through every chain of a level's stitched
netlist in shift mode (test_mode and scan_en at 1, scan_clk at 10 ns, every
other input at 0). The chains come from the chain list that the flow writes
beside the database, which gives each chain's scan ports and its length. Each
SDFH stage inverts, so a chain of L flops delivers bit j of its pattern at
the falling edge after rising edge L + j, inverted when L is odd. Every chain
gets its own 48-bit pseudo-random pattern. A chain that is longer, shorter,
broken or crossed with another therefore misses some bit of it.

The cell models are written by Yosys from the kit's typical Liberty files of
all three flavors. Their flops update by nonblocking assignment, so a zero-delay
clock tree does not race the shifted data. Liberty gives the ICG cells no
function, so the bench writes their models (a latch open while CLK is low,
passing ENA or SE), and empty ones for taps, fillers and decaps.

The top's run reads both netlists and the SRAM models, and flushes the top's
own chains (72 to 78) and, through its pins, the nine chains of every
partition at bits 9N to 9N+8. The figures are given below.

.. table:: Scan shift figures

   ============================== ====== ===================================================
   figure                         limit  counts
   ============================== ====== ===================================================
   scan_chains_failing            <=0    chains that miss any bit of their pattern
   scan_outputs_without_chain     <=0    scan_out bits that no listed chain drives
   ============================== ====== ===================================================

10 Runs
=======

No routed database of either level existed when the scripts were last run,
so each was run on the flow's latest views. These were the partition's
clock tree (4_cts) and global route (5_1_grt) and the top's floorplan and
placement (2_floorplan, 3_place), which has no clock tree yet. The netlists
and SPEFs of the flat and scan runs were written from the partition's
5_1_grt, with parasitics estimated from its route guides, and from the top's
3_place, with parasitics estimated from placement. None of these figures is
a sign-off figure. The runs are given below.

.. table:: Runs on the flow's databases

   ================= ============================================ ==============================================
   script            input                                        result
   ================= ============================================ ==============================================
   xcheck.sh         RTL                                          all five figures pass, 0 unknown samples of
                                                                  1,172, 1,172 without resets
   outline.tcl       partition 3_place, 4_cts, 5_1_grt            aspect 2.994, utilization 57.87, 57.91 and
                                                                  57.94% (62.70 and 62.83% with tree and hold
                                                                  buffers), every layer M5, pass
   outline.tcl       top 2_floorplan, 3_place                     aspect 2.027, partition channels 4.296 to
                                                                  4.344 um, west strip 4.032 um, leaf channel
                                                                  9.968 um, column A channels 4.896 um, signal
                                                                  pins M5, supply M7, pass
   hold_share.tcl    partition 4_cts, 5_1_grt                     1,222 and 1,331 hold buffers, 1.79 and 1.95%,
                                                                  pass
   vt_share.tcl      partition 4_cts, 5_1_grt                     SLVT 9.78 and 10.02%, pass
   clock_tree.tcl    partition 4_cts, placement estimate          SS lnk_clk 331.2 ps and 30.7 ps, core_clk
                                                                  216.6 ps and 11.1 ps. FF lnk_clk 193.2 ps and
                                                                  21.5 ps, core_clk 124.9 ps and 9.6 ps. Pass
   clock_tree.tcl    partition 5_1_grt, route guide estimate      SS lnk_clk 350.3 ps (FAIL) and 37.3 ps,
                                                                  core_clk 225.4 ps and 11.5 ps. FF lnk_clk
                                                                  207.2 ps and 27.9 ps, core_clk 130.1 ps and
                                                                  10.3 ps
   clock_tree.tcl    partition 5_1_grt of the flow's second tree  SS lnk_clk 347.5 ps and 28.3 ps, core_clk
                     and route run, route guide estimate          225.8 ps and 11.9 ps. FF lnk_clk 201.9 ps and
                                                                  20.6 ps, core_clk 130.7 ps and 11.2 ps. Pass.
                                                                  Hold buffers 1.91%, SLVT 9.95%, utilization
                                                                  57.97%
   clock_tree.tcl    top 3_place                                  fails, no tree
   scan_shift.sh     partition 5_1_grt netlist                    9 chains, 0 failing (20 s)
   scan_shift.sh     top 3_place and partition 5_1_grt netlists   79 chains, 0 failing (3 min)
   flat_timing.tcl   top 3_place and partition 5_1_grt, func SS,  lnk_clk 352.0 ps at SS (FAIL) and 259.9 ps at
                     shift FF and func TT                         TT, its skew 37.7 and 31.5 ps, partition
                                                                  core_clk skew 11.5 and 10.3 ps, fab_clk 311.4
                                                                  and 215.2 ps. Slack, the top's core_clk, the
                                                                  crossing and the SRAM lead fail with no top
                                                                  tree (282 s, 104 s and 275 s, 3.8 GB each)
   ================= ============================================ ==============================================

The link tree of the first 5_1_grt misses its 350 ps by 0.3 ps at SS with
the route guide estimate, 19 ps above the placement estimate of the same
tree, and the second run's tree reaches 347.5 ps. In the first, the latest
sink (u_tracker.match_hit_l2[11]) is reached through the root mux (63 ps into
a 16 fF net at 110 ps slew), two delay buffers that the tree builder added
(delaybuf_2_lnk_clk and delaybuf_3_lnk_clk, 87 ps) and six tree levels. The
link tree therefore has under 3 ps of margin, and the extracted SPEF of the
routed partition decides the figure.

Each script was also run once on a broken input and failed, as recorded
below.

.. table:: Runs on broken inputs

   ================= ============================================================ ==============================================
   script            broken input                                                 result
   ================= ============================================================ ==============================================
   xcheck.sh         RTL copy whose AHB slave leaves hreadyout out of its reset   xprop_unknown_samples 1172, FAIL, exit 1
   xcheck.sh         AHB slave whose phase register under reset follows           xprop_netlist_unknown_samples 1185, FAIL,
                     hreadyout (the RTL before the reset mend)                    exit 1 (RTL runs pass)
   hold_share.tcl    placed partition with 8,000 BUFx2 cells named hold<N> added  hold_share_pct 11.27, FAIL, exit 1
   vt_share.tcl      placed partition with every RVT cell swapped for its SLVT    vt_slvt_share_pct 60.48, FAIL, exit 1
   clock_tree.tcl    trial partition tree with eight buffers ahead of one         insertion 396.3 ps, skew 165.2 ps, FAIL,
                     lnk_clk register                                             exit 1
   flat_timing.tcl   placed top, whose core_clk has no tree yet                   core_clk insertion 12,929.1 ps, FAIL, exit 1
   scan_shift.sh     trial partition netlist with one SI moved to skip a flop     chain on scan_out[3] 22 of 48 bits wrong,
                                                                                  scan_chains_failing 1, FAIL, exit 1
   outline.tcl       top 3_place with u_port0 moved 6 um north                    outline_partition_channel_um 10.296, FAIL,
                                                                                  exit 1
   outline.tcl       partition 5_1_grt with a 10 um M6 wire on the evt_valid net  outline_signal_layer M6, FAIL, exit 1
   outline.tcl       a database path that does not exist                          outline_database FAIL, exit 1
   clock_tree.tcl    partition 4_cts with thirty BUFx2 ahead of one core_clk      core_clk insertion 742.0 ps, skew 536.5 ps,
                     register                                                     FAIL, exit 1
   clock_tree.tcl    partition 4_cts with a SPEF path that does not exist         clock_parasitics FAIL, exit 1
   clock_tree.tcl    top 3_place, whose SRAM pins and registers have no tree      clock_sram_lead_max_ss_ps 7,337.9, FAIL,
                                                                                  exit 1
   flat_timing.tcl   top 3_place and partition 5_1_grt, partition SPEF missing    flat_parasitics FAIL, exit 1
   flat_timing.tcl   release-3's final views, shift FF, SEQ Liberty read as the   flat_unconstrained_endpoints_shift_ff 49,204,
                     kit ships it (the clock-gate condition kept)                 FAIL, exit 1
   ================= ============================================================ ==============================================

The routed and final databases, the top's own tree and the extracted SPEFs
did not exist, so no figure has been measured on a final view. The lower
bound of the SRAM lead has not been seen to fail, because no top with a tree
was at hand.

11 Results on the Final Databases
=================================

The checks were run on the final views of both levels, that is the
database (6_final.odb), netlist (6_final.v) and extracted parasitics
(6_final.spef) of the flow's final stage, with the chain lists that
placement wrote beside them. The partition's views were written at 05:32
and the top's at 06:07 (UTC, 23 December 2026), and the tables name them by
level and time. Each level's single SPEF was read at every corner. The top's
clock check read the partition timing views of 05:37, which were made from
the partition's final database.

The top's flow was started again at 06:14 and replaced the top's chain list
at 06:20, so the top was checked on copies of its final views and chain list
taken at 06:15. That top was synthesized, placed and routed against
partition views written at 04:27, before the partition's final database
existed. Figures measured at several corners give their values and results
in the order SS, FF for the clock checks and SS, TT, FF for flat timing.

The partition figures are given below.

.. table:: Partition results

   ========== ================================== ============= ========== =========== ==========
   check      figure                             value         limit      result      database
   ========== ================================== ============= ========== =========== ==========
   outline    outline_aspect_width_over_height   2.994         2.85..3.15 PASS        port 05:32
   outline    outline_utilization_pct            57.97         55.0..61.0 PASS        port 05:32
   outline    outline_signal_layer               M5            <=M5       PASS        port 05:32
   outline    outline_pin_layer                  M5            <=M5       PASS        port 05:32
   outline    outline_supply_layer               M5            <=M5       PASS        port 05:32
   clocks     clock_lnk_clk_insertion_CORNER_ps  314.2 / 184.1 <=350      PASS / PASS port 05:32
   clocks     clock_lnk_clk_skew_CORNER_ps       28.5 / 20.2   <=80       PASS / PASS port 05:32
   clocks     clock_core_clk_insertion_CORNER_ps 196.3 / 115.6 <=600      PASS / PASS port 05:32
   clocks     clock_core_clk_skew_CORNER_ps      12.2 / 10.1   <=80       PASS / PASS port 05:32
   hold-share hold_share_pct                     1.91          <8.0       PASS        port 05:32
   vt-share   vt_slvt_share_pct                  9.95          <=28.0     PASS        port 05:32
   scan-shift scan_chains_failing                0             <=0        PASS        port 05:32
   scan-shift scan_outputs_without_chain         0             <=0        PASS        port 05:32
   ========== ================================== ============= ========== =========== ==========

Every partition figure passes. The top figures are given below. The flat
timing and the top's scan shift read both levels, and the reset simulation
reads the RTL.

.. table:: Top results

   =========== ============================================ ================================= ========== ================== =====================
   check       figure                                       value                             limit      result             database
   =========== ============================================ ================================= ========== ================== =====================
   outline     outline_aspect_height_over_width             2.027                             1.90..2.10 PASS               top 06:07
   outline     outline_macros_outside_core                  0                                 <=0        PASS               top 06:07
   outline     outline_macro_overlaps                       0                                 <=0        PASS               top 06:07
   outline     outline_partitions                           8                                 ==8        PASS               top 06:07
   outline     outline_srams                                13                                ==13       PASS               top 06:07
   outline     outline_partition_order_misses               0                                 <=0        PASS               top 06:07
   outline     outline_partition_orient_misses              0                                 <=0        PASS               top 06:07
   outline     outline_partition_x_spread_um                0.000                             <=0.2      PASS               top 06:07
   outline     outline_partition_channel_um                 4.344                             0..10.0    PASS               top 06:07
   outline     outline_west_strip_um                        4.032                             0..10.0    PASS               top 06:07
   outline     outline_leaf_channel_um                      9.968                             0..10.0    PASS               top 06:07
   outline     outline_sram_orient_misses                   0                                 <=0        PASS               top 06:07
   outline     outline_sram_column_a_x_spread_um            0.000                             <=0.2      PASS               top 06:07
   outline     outline_sram_column_b_x_spread_um            0.000                             <=0.2      PASS               top 06:07
   outline     outline_sram_column_a_channel_um             4.896                             0..10.0    PASS               top 06:07
   outline     outline_sram_column_b_east_um                0.000                             0..10.0    PASS               top 06:07
   outline     outline_bank_misses                          0                                 <=0        PASS               top 06:07
   outline     outline_signal_layer                         M7                                <=M7       PASS               top 06:07
   outline     outline_pin_layer                            M5                                <=M7       PASS               top 06:07
   outline     outline_supply_layer                         M7                                <=M7       PASS               top 06:07
   clocks      clock_core_clk_own_insertion_CORNER_ps       787.0 / 526.0                     <=600      FAIL / PASS        top 06:07
   clocks      clock_core_clk_own_skew_CORNER_ps            199.1 / 151.5                     <=100      FAIL / FAIL        top 06:07
   clocks      clock_fab_clk_insertion_CORNER_ps            692.7 / 398.6                     <=600      FAIL / PASS        top 06:07
   clocks      clock_fab_core_crossing_CORNER_ps            96.3 / 129.1                      <=30       FAIL / FAIL        top 06:07
   clocks      clock_sram_lead_min_CORNER_ps                -64.3 / -63.0                     >=28       FAIL / FAIL        top 06:07
   clocks      clock_sram_lead_max_CORNER_ps                4.4 / -6.4                        <=60       PASS / PASS        top 06:07
   hold-share  hold_share_pct                               14.70                             <10.0      FAIL               top 06:07
   vt-share    vt_slvt_share_pct                            8.48                              <=28.0     PASS               top 06:07
   scan-shift  scan_chains_failing                          0                                 <=0        PASS               top 06:07, port 05:32
   scan-shift  scan_outputs_without_chain                   0                                 <=0        PASS               top 06:07, port 05:32
   xprop       xprop_unknown_samples                        0                                 <=0        PASS               RTL
   xprop       xprop_unknown_reads                          0                                 <=0        PASS               RTL
   xprop       xprop_refused_reads                          0                                 <=0        PASS               RTL
   xprop       xprop_links_with_verdict                     8                                 >=8        PASS               RTL
   xprop       xprop_noreset_unknown_samples                1172                              >=1        PASS               RTL
   flat-timing flat_setup_wns_func_CORNER_ps                -48.5 / 127.5 / 235.1             >=0        FAIL / PASS / PASS top 06:07, port 05:32
   flat-timing flat_setup_tns_func_CORNER_ps                -1562.6 / 0.0 / 0.0               >=0        FAIL / PASS / PASS top 06:07, port 05:32
   flat-timing flat_hold_wns_func_CORNER_ps                 3.8 / -5.6 / -22.6                >=0        PASS / FAIL / FAIL top 06:07, port 05:32
   flat-timing flat_hold_tns_func_CORNER_ps                 0.0 / -22.5 / -3362.3             >=0        PASS / FAIL / FAIL top 06:07, port 05:32
   flat-timing flat_setup_wns_shift_CORNER_ps               327.5 / 479.1 / 559.8             >=0        PASS / PASS / PASS top 06:07, port 05:32
   flat-timing flat_setup_tns_shift_CORNER_ps               0.0 / 0.0 / 0.0                   >=0        PASS / PASS / PASS top 06:07, port 05:32
   flat-timing flat_hold_wns_shift_CORNER_ps                -203.0 / -130.7 / -95.7           >=0        FAIL / FAIL / FAIL top 06:07, port 05:32
   flat-timing flat_hold_tns_shift_CORNER_ps                -213738.9 / -155457.0 / -131661.1 >=0        FAIL / FAIL / FAIL top 06:07, port 05:32
   flat-timing flat_clock_core_clk_insertion_CORNER_ps      787.0 / 619.4 / 526.0             <=600      FAIL / FAIL / PASS top 06:07, port 05:32
   flat-timing flat_clock_core_clk_skew_CORNER_ps           206.7 / 184.7 / 172.0             <=100      FAIL / FAIL / FAIL top 06:07, port 05:32
   flat-timing flat_clock_lnk_clk_insertion_CORNER_ps       316.5 / 232.0 / 185.0             <=350      PASS / PASS / PASS top 06:07, port 05:32
   flat-timing flat_clock_lnk_clk_skew_CORNER_ps            28.5 / 23.0 / 20.2                <=80       PASS / PASS / PASS top 06:07, port 05:32
   flat-timing flat_clock_partition_core_clk_skew_CORNER_ps 12.2 / 10.2 / 10.1                <=80       PASS / PASS / PASS top 06:07, port 05:32
   flat-timing flat_clock_fab_clk_insertion_CORNER_ps       692.7 / 507.9 / 398.6             <=600      FAIL / PASS / PASS top 06:07, port 05:32
   flat-timing flat_clock_fab_core_crossing_CORNER_ps       112.1 / 113.4 / 129.1             <=30       FAIL / FAIL / FAIL top 06:07, port 05:32
   flat-timing flat_clock_sram_lead_min_CORNER_ps           -64.3 / -63.6 / -63.0             >=28       FAIL / FAIL / FAIL top 06:07, port 05:32
   flat-timing flat_clock_sram_lead_max_CORNER_ps           4.5 / -2.7 / -6.4                 <=60       PASS / PASS / PASS top 06:07, port 05:32
   =========== ============================================ ================================= ========== ================== =====================

The top fails 33 figures, all of them clock tree, timing or hold-buffer
figures. Its core_clk tree reaches the latest sink
(u_log_control.read_data[28]) at 787.0 ps at SS, and the SRAM clock pins
are clocked up to 64.3 ps after their bank registers instead of 28 to 60 ps
before them. This skew sets the worst core_clk paths. At SS the path from
u_engine.u_merge.g_leaf[0] to g_middle[0] misses setup by 43.3 ps, with its
launch clock at 711.0 ps and its capture clock at 613.7 ps. At FF the path
from the evt_data register of u_port3 into g_leaf[1] misses hold by 22.6 ps,
because the top's register is clocked 108 ps after the partition's. The
worst setup slack at SS (-48.5 ps) is on scan_in[22], timed against
lnk_clk2, which reaches the first flop of a u_port2 chain through the top's
long wires and five hold buffers.

Hold fails in shift mode at every corner. A separate shift session at SS
with path reports found 2,079 failing hold endpoints, 252 in each partition
and 63 in the top. The worst are the link input registers of u_port4
(u_input.m2s_ts_l1), whose input delay is referenced to the mean scan_clk
arrival of 1000.9 ps while their own scan_clk arrives at 1297.4 ps. The
top holds 9,431 hold buffers, 687.52 of its 4,677.35 um2 of cells.

11.1 Run top-routed-3
---------------------

``make -k checks`` was run again on the final views of run top-routed-3
(commit 1459bd8) and the same partition views. Its results are given below.
Every other figure of the checks equals the partition's above.

.. table:: Results on run top-routed-3

   ===================================== ================ ======== ======
   figure                                measured         limit    result
   ===================================== ================ ======== ======
   hold-buffer share, top                12.14 %          < 10 %   FAIL
   SLVT share, top                       9.69 %           <= 28 %  PASS
   core_clk insertion, top, SS / FF      522.5 / 319.9 ps <= 600   PASS
   core_clk skew, top, SS / FF           126.7 / 73.2 ps  <= 100   FAIL
   fab_clk against core_clk, SS          29.3 ps          <= 30    PASS
   SRAM lead, SS (least, most)           -71.2, -20.6 ps  28 to 60 FAIL
   flat func setup, SS                   -62.9 ps         >= 0     FAIL
   flat func hold, SS / TT / FF          -14.4 / -6.7 /   >= 0     FAIL
                                         -14.6 ps
   flat shift hold, SS / TT / FF         -73.4 / -75.1 /  >= 0     FAIL
                                         -77.6 ps
   scan chains failing, both levels      0                0        PASS
   outline, four-state reset, latency    as above         \-       PASS
   ===================================== ================ ======== ======


11.2 Run top-routed-5
---------------------

The checks were run again on the final views of run top-routed-5 (flow at
commit b29d96b), with the same partition views, as ``make -k`` on every
target of ``checks`` but check-top-hold, which read the run's own sign-off
folder afterwards. The shift-mode flat timing was repeated once the
shift constraints had been corrected (commit f94dec1), and the table gives
that repeat. Its results are given below.

.. table:: Results on run top-routed-5

   ===================================== ================ ======== ======
   figure                                measured         limit    result
   ===================================== ================ ======== ======
   hold-buffer share, top                3.53 %           < 10 %   PASS
   SLVT share, top                       11.43 %          <= 28 %  PASS
   core_clk insertion, top, SS / FF      549.8 / 360.3 ps <= 600   PASS
   core_clk skew, top, SS / FF           111.6 / 99.7 ps  <= 100   FAIL
   fab_clk against core_clk, SS / FF     88.0 / 47.6 ps   <= 30    FAIL
   SRAM lead, SS (least, most)           27.0, 65.2 ps    28 to 60 FAIL
   SRAM lead, FF (least, most)           9.6, 42.4 ps     28 to 60 FAIL
   flat func setup, SS / TT / FF         -46.3 / +191.4 / >= 0     FAIL
                                         +293.1 ps
   flat func hold, SS / TT / FF          +7.4 / +7.4 /    >= 0     PASS
                                         +2.8 ps
   flat shift hold, SS / TT / FF         +18.0 / -7.2 /   >= 0     FAIL
                                         -9.0 ps
   top hold without link inputs,         -15.6 / -9.5 /   >= 0     FAIL
   SS / TT / FF (check-top-hold)         -11.7 ps
   counter-read proof (check-ahb-hold)   proved, bad case \-       PASS
                                         fails
   scan chains failing, both levels      0                0        PASS
   outline, four-state reset, latency    as above         \-       PASS
   ===================================== ================ ======== ======

11.3 Run top-eco-1
------------------

The checks were run as ``make -k checks`` at commit f43775e on the final
views of run top-eco-1, beside that layout's whole sign-off run;
check-top-hold read the new run's timing tables, which that run had
written before the check started. The ``make checks`` step of run
release-1 read the eco paths before that layout existed and measured
nothing of the top. The results on run top-eco-1 are given below.

.. table:: Results on run top-eco-1

   ===================================== ================ ======== ======
   figure                                measured         limit    result
   ===================================== ================ ======== ======
   hold-buffer share, top                4.51 %           < 10 %   PASS
   SLVT share, top                       11.69 %          <= 28 %  PASS
   core_clk insertion, top, SS / FF      537.5 / 342.6 ps <= 600   PASS
   core_clk skew, top, SS / FF           123.1 / 95.4 ps  <= 100   FAIL
   fab_clk against core_clk, SS / FF     88.3 / 50.8 ps   <= 30    FAIL
   SRAM lead, SS (least, most)           25.0, 88.2 ps    28 to 60 FAIL
   SRAM lead, FF (least, most)           10.1, 51.9 ps    28 to 60 FAIL
   flat func setup, SS / TT / FF         -0.5 / +212.7 /  >= 0     FAIL
                                         +321.6 ps
   flat func hold, SS / TT / FF          +21.2 / +13.0 /  >= 0     PASS
                                         +4.2 ps
   flat shift hold, SS / TT / FF         +20.8 / -4.9 /   >= 0     FAIL
                                         -8.2 ps
   top hold without link inputs,         +25.1 / +14.7 /  >= 0     PASS
   SS / TT / FF (check-top-hold)         +8.1 ps
   counter-read proof (check-ahb-hold)   proved, bad case \-       PASS
                                         fails
   scan chains failing, both levels      0                0        PASS
   outline, four-state reset, latency    as above         \-       PASS
   ===================================== ================ ======== ======

11.4 Run top-eco-3
------------------

The checks were run as ``make -k checks TOP_SIGNOFF_RUN=build/signoff_eco3``
at commit 04c72b9 on the final views of run top-eco-3, the ECO stage with
the clock step and two passes (Top Floorplan, section 8.1). check-top-hold
read the timing tables of that layout's sign-off run of the slack, clocks
and electrical checks (build/signoff_eco3). The results are given below.

.. table:: Results on run top-eco-3

   ===================================== ================ ======== ======
   figure                                measured         limit    result
   ===================================== ================ ======== ======
   hold-buffer share, top                5.79 %           < 10 %   PASS
   SLVT share, top                       11.33 %          <= 28 %  PASS
   core_clk insertion, top, SS / FF      562.3 / 360.1 ps <= 600   PASS
   core_clk skew, top, SS / FF           69.9 / 61.8 ps   <= 100   PASS
   fab_clk against core_clk, SS / FF     42.4 / 25.3 ps   <= 30    FAIL
   SRAM lead, SS (least, most)           38.8, 56.1 ps    28 to 60 PASS
   SRAM lead, FF (least, most)           17.5, 41.8 ps    28 to 60 FAIL
   flat func setup, SS / TT / FF         -18.5 / +216.8 / >= 0     FAIL
                                         +326.0 ps
   flat func hold, SS / TT / FF          +21.2 / +13.0 /  >= 0     PASS
                                         +3.6 ps
   flat shift hold, SS / TT / FF         +7.2 / +5.1 /    >= 0     FAIL
                                         -7.0 ps
   flat core_clk skew, SS / TT / FF      78.4 / 60.9 /    <= 100   PASS
                                         61.8 ps
   top hold without link inputs,         +25.3 / +14.1 /  >= 0     PASS
   SS / TT / FF (check-top-hold)         +7.1 ps
   counter-read proof (check-ahb-hold)   proved, bad case \-       PASS
                                         fails
   scan chains failing, both levels      0                0        PASS
   outline, four-state reset, latency    as above         \-       PASS
   ===================================== ================ ======== ======

The fab_clk figure at SS is the AHB address registers into the log SRAM,
whose clock pin leads by the SRAM lead; registers of the two domains cross
within 21.4 ps. The flat setup miss is the event path from u_port5's head
register through the merge to u_port4's read pointer.

11.5 Run release-4
------------------

The checks were run by ``make signoff`` of run release-4 (``make -k
checks``, the scripts of commit 5f1939c) on the final views of the top's
touch variant (Top Floorplan, section 8.1) and the partition's final views.
check-top-hold read that run's own sign-off (build/signoff/dirchk_top).
Every one of the 132 CHECK lines reads PASS; the top's figures are given
below (run record of release-4).

.. table:: Results on run release-4

   ===================================== ================ ======== ======
   figure                                measured         limit    result
   ===================================== ================ ======== ======
   hold-buffer share, top                5.20 %           < 10 %   PASS
   SLVT share, top                       11.51 %          <= 28 %  PASS
   core_clk insertion, top, SS / FF      561.8 / 361.0 ps <= 600   PASS
   core_clk skew, top, SS / FF           71.7 / 77.3 ps   <= 100   PASS
   fab_clk against core_clk, SS / FF     20.1 / 21.9 ps   <= 30    PASS
   SRAM lead, SS (least, most)           35.2, 59.0 ps    28 to 60 PASS
   SRAM lead, FF (least, most)           31.0, 47.2 ps    28 to 60 PASS
   flat unconstrained endpoints, both    0                0        PASS
   modes, SS / TT / FF
   flat func setup, SS / TT / FF         +4.1 / +214.3 /  >= 0     PASS
                                         +323.4 ps
   flat func hold, SS / TT / FF          +21.2 / +13.0 /  >= 0     PASS
                                         +2.3 ps
   flat shift hold, SS / TT / FF         +7.8 / +5.6 /    >= 0     PASS
                                         +4.2 ps
   flat core_clk skew, SS / TT / FF      76.7 / 72.1 /    <= 100   PASS
                                         77.3 ps
   top hold without link inputs,         +25.3 / +14.1 /  >= 0     PASS
   SS / TT / FF (check-top-hold)         +7.0 ps
   counter-read proof (check-ahb-hold)   proved, bad case \-       PASS
                                         fails
   scan chains failing, both levels      0                0        PASS
   outline, four-state reset, latency    as above         \-       PASS
   ===================================== ================ ======== ======

The flat shift figures are the first with the registers behind clock gates
timed (section 8); the SRAM lead at SS, 59.0 ps, is 1.0 ps inside its bound.

11.6 Run release-5
------------------

The checks were run again by ``make signoff`` of run release-5, the release
run of release 1.0 (commit de067ec, on databases that the run built from an
empty build folder): checks-layout beside the top's sign-off run and
check-top-hold after it. The 132 CHECK lines are line for line those of run
release-4 in section 11.5, all PASS (run record of release-5).

.. ============================================================================
.. 2026-12-23_handoff.rst   Hand-off views of both levels
.. ============================================================================

=====================================
Run handoff-1: Views of Both Levels
=====================================

1 Setup
=======

``make handoff`` (commit 3855fd9) ran with HANDOFF_THREADS = 2 on copies of the final
databases, SPEFs, SDCs, netlists and GDS of run top-routed-3 and of the
partition, whose flow had just been run again and gave a database identical
to that of run port-routed (its SPEF differs in the date line only). The
partition views were those that the top of run top-routed-3 is built on. A
partition view written again from that database came out byte for byte the
same as the one handed off.

2 Cause and Fix
===============

The first top views were written from the SDC of the top's final stage, as
the partition's are. The slow view held 4,323 setup arcs but only 271 hold
arcs, and no link data input had a hold arc:

::

   ('lnkN_m2s_rec[N]', ('setup_rising',), ('lnk_clk0', 'scan_clk'))  x 128
   ('lnkN_s2m_rec[N]', ('setup_rising',), ('lnk_clk0', 'scan_clk'))  x 121

The final SDC holds the hold false path that flow/dirchk_top/cts_post.tcl
sets on the link inputs so that the flow repairs no hold there, and
write_timing_model honours it:

::

   set_false_path -hold\
       -from [list [get_ports {core_rst_n}]\
              [get_ports {fab_rst_n}]\
              [get_ports {lnk0_m2s_rec[0]}]\

The top's views now read flow/dirchk_top/flow.sdc again, with the
functional file copied without set_driving_cell. Every other arc and the LEF
stayed the same.

.. table:: Top views before and after

   ============================ ================ ================
   figure (slow view)           final SDC        flow SDC
   ============================ ================ ================
   setup arcs                   4,323            4,323
   hold arcs                    271              4,287
   link data inputs with hold   0                2,008
   worst link hold, SS          none             224.3 ps
   other arcs changed           \-               0
   ============================ ================ ================

A partition view written with and without the SDC's set_timing_derate lines
gave the same arcs, so the views carry no derate.

3 Result
========

The whole target took 1 min 28 s from an empty build/handoff, of which each
corner of the top's views took 27 to 30 s (about 1 GB each). A second run,
with the top's views current, took under 1 s. The partition's LEF and
Liberty in build/handoff are identical to those in build/dirchk_top/port_views.

The target failed as intended on two broken inputs. An emptied
dirchk_port_typ.lib gave "handoff: .../dirchk_port_typ.lib is missing or
empty" and exit 2, and a missing 6_final.v of the top stopped the copy with
exit 2.

The views have not been read back into a timing run of a parent design.

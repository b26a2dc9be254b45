.. ============================================================================
.. design_review.rst        Review findings and their coverage
.. ============================================================================

==============================
Atrium-DIRCHK Design Review
==============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it.
The table below gives each fault that was shown, its severity, the change that
answers it and the test or run that would fail without that change. Test runs
are named as the testbench names them (+test=NAME), models as in the Protocol
Models document.

.. table:: Review findings

   ====== ======== ========================================== ========================================== ==========================================
   id     severity failing case                               fix                                        covered by
   ====== ======== ========================================== ========================================== ==========================================
   DR-1   high     One link sends an event every cycle while  The front end sends Idle on M2S in every   Run busy: 1,200 events from link 0 beside
                   seven links send Idle only now and then.   idle cycle, the partition writes a marker  seven idle links, every verdict checked,
                   The busy link's events wait for the idle   whenever its FIFO is empty and time has    all DROPPED counters zero.
                   links' markers and its FIFO overflows,     advanced, and each merge node keeps a
                   losing about half of the events.           standing bound per input, so markers take
                                                              no queue slot.
   DR-2   high     A host writes back or cleanly evicts its   EVICT event from MemWr or MemWrPtl that    Model msgs_no_evict fails and msgs passes;
                   line and another host then gets Cmp-S or   gives up the line and from MemClnEvct,     run directed (evict cases) and run models
                   Cmp-E with no BISnp. The directory still   which removes the host without a check.    (T7, T8) expect no violation.
                   lists the first host and reports a false
                   violation.
   DR-3   high     Requests that never get Cmp-S or Cmp-E     Only SnpData and SnpInv requests           Run tracker: 144 requests without a grant,
                   fill the tracker for good, and a reused    allocate, any final NDR frees, and a       then 64 graded requests that must all be
                   Tag matches two entries, one of them       request that hits its own Tag replaces     tracked; Tag reuse, full tracker and full
                   stale.                                     the entry and is counted.                  BI table with their counters.
   DR-4   high     A GRANT_E of the old window waits in the   On core reset or a window write the root   Model bank_keep_fwd fails and bank passes;
                   bank's write buffer when WINDOW_BASE is    holds, the banks drain, the forwards are   run directed (window cases) and run
                   written. The next event on the same word   invalidated, and then the sweep owns the   models (T6).
                   forwards the old word into the new         SRAM ports.
                   window.
   DR-5   medium   A two-event drop steps the Gray drop       Every counter steps by at most one per     Run drops: counter reads during two-event
                   counter by two, so the core side can read  lnk_clk cycle, with one counter per slot   drops never fall and end at the bench's
                   a torn value, and a counter read during a  or stream added by the AHB slave, and a    count; reads during a link reset get
                   link reset returns garbage with OKAY.      read of a link's counters while its        ERROR.
                                                              lnk_live is low gets ERROR.
   DR-6   high     The leaf's compare-and-pop loop had 100 ps The partition presents the head event from Placed timing of the leaf paths at both
                   at the top under the first partition       flops with an 800 ps output budget, and    levels in the trial netlist run record.
                   budgets, against about 270 ps needed.      evt_pop arrives at 700 ps, which leaves
                                                              the top about 500 ps.
   DR-7   medium   Back-to-back log reads during one          The violation queue has priority for the   Run log: 300 violations at one per cycle
                   violation per cycle fill the queue, so a   log SRAM, and a log read waits with        during 512 back-to-back log reads; all
                   violation among the first 256 is lost or   HREADYOUT low.                             256 entries and LOG_COUNT exact.
                   the verdict latency breaks.
   DR-8   medium   SRAM clock pins balanced with their launch The SRAM clock pins are clocked about      Met. make check-clocks-top on run
                   flops leave every SRAM input about 28 ps   40 ps before their bank registers, inside  release-4 reads SRAM leads of 35.2 to
                   short of the macros' 50 ps hold at FF,     the 100 ps skew limit; the ECO stage sets  59.0 ps at SS and 31.0 to 47.2 ps at FF
                   and hold repair then costs 6 to 11% of     the lead on the extracted arrivals, and    (28 to 60 ps wanted); hold buffers take
                   the top's area.                            the touch-up stage on the routed result    5.20% of the top's area.
                                                              (Top Floorplan, section 8.1).
   R2-1   high     GRANT_S to host 1 and then GRANT_E to      The write buffer keeps its word after the  Model bank_planned fails and bank passes;
                   host 2 on one line, two or three cycles    write, and B2 forwards it whenever the     run directed (forward cases at root
                   apart in one bank. The second event reads  bank's previous event used the same word,  spacings 2 to 7) and run models (T1 to T5)
                   the SRAM before the first one's write,     pending or not. Pending-E has its own      expect E_SHARED and both updates.
                   and the planned forward (only while the    compare on its own word.
                   write is pending) never fires, so no
                   violation is reported and an update is
                   lost.
   R2-2   high     Timestamps wrap after 2^40 ns. With plain  Every timestamp comparison in the          Run wrap: traffic that crosses 2^40,
                   compares, the first event after the wrap   partition, merge, late check and           checked and recorded, none late; pytest
                   is late and bypasses the directory, as     reference model uses the sign of the       cases of the reference model.
                   does every event after it.                 40-bit difference.
   ====== ======== ========================================== ========================================== ==========================================

2 Findings of the Protocol Models
=================================

The model checks found the faults below in the written rules. They are
answered in the Interface Specification.

.. table:: Model findings

   ====== ======== ========================================== ========================================== ==========================================
   id     severity failing case                               fix                                        covered by
   ====== ======== ========================================== ========================================== ==========================================
   M-1    medium   Every write-back is answered by a plain    Only a Cmp-S or Cmp-E without a tracker    Run tracker (grants ahead of their
                   Cmp with no tracker entry, so the          entry counts as unmatched.                 requests) and the reference model's
                   unmatched counter counted normal writes.                                              pytest case for a plain Cmp.
   M-2    low      Two events on lines that share a           The release order is kept for lines of one Model bank and run models (T4).
                   pending-E word but not a directory word    pending-E word as well.
                   could be applied out of order.
   ====== ======== ========================================== ========================================== ==========================================

3 Findings of the Power Review
==============================

The power changes of release 1.1 (clock gates on the SRAMs and on the
partition's record registers) were reviewed the same way before their
layout. The table below gives the faults that were shown.

.. table:: Power review findings

   ====== ======== ========================================== ========================================== ==========================================
   id     severity failing case                               fix                                        covered by
   ====== ======== ========================================== ========================================== ==========================================
   P-1    low      M2S carries an Idle record in every empty  The M2S timestamp and class load with      Enable duty of each record gate in the
                   cycle, so m2s_valid is high in 99.99 % of  every record. The other M2S fields load    workload's activity, and the partition's
                   the workload's cycles. Gates enabled by    only with a record that is not Idle, and   power at the workload in the run record
                   m2s_valid never close, and their 319 flops the L3 line only with an event record.     of release 1.1.
                   per partition stay clocked every cycle.
   P-2    medium   The change edits the RTL and the top's     Release 1.1 is a new build from its RTL,   make signoff from a clean checkout of
                   tree script after the release. The new     not an ECO. Its RTL and scripts change in  each release commit, and the run record
                   cts_pre.tcl stops (FLW-910) on release     one commit, so each commit builds its own  of release 1.1.
                   1.0's RTL, whose SRAMs have no clock gate. release, and release 1.0 stays buildable
                                                              from its own commit.
   P-3    low      The plan still said that the SRAMs run on  The plan's clock sections and the flow     Document review.
                   the free core_clk and listed neither the   document name the new gates and their
                   SRAMs nor the record registers among the   counts.
                   gated registers.
   ====== ======== ========================================== ========================================== ==========================================

4 Findings of the Event and BI Table Review
===========================================

The mends of BIRSP_E, the owner's exclusive flag and block BISnps change the
event format and the BI table, and the changed plan was reviewed the same
way before its layout. The table below gives the faults that were shown.

.. table:: Event and BI table review findings

   ====== ======== ========================================== ========================================== ==========================================
   id     severity failing case                               fix                                        covered by
   ====== ======== ========================================== ========================================== ==========================================
   E-1    medium   A BISnp and a BIRsp of its BITag in one    None. A BIRsp answers a BISnp that the     Not covered; legal traffic cannot make
                   cycle with equal timestamps: M2S goes      front end has already captured, so its     the case.
                   first on a tie, so the BIRsp's event       timestamp is later, and the tie rule
                   precedes its BISNP and both are flagged    orders the two correctly.
                   (NO_SNOOP, then NOT_SHARER).
   E-2    low      The same-cycle sentence said that a        The sentence names the tracker, and a      Document review.
                   replaced entry is freed and its reuse      BISnp that replaces a BI entry is not
                   counted, against the BI table's own rows.  counted, as its row says.
   E-3    medium   A link reset while the merge is taking     A link reset can end such an event after   Run resets (link resets in mid-traffic
                   the lines of a block leaves the number of  any line: the lines taken get verdicts,    with block BISnps in the random traffic);
                   verdicts undefined.                        the rest are discarded and not counted.    no directed case.
   E-4    medium   Two line BIRsps of one BITag in            The table decides the match in L3 on the   Run directed: back-to-back BIRsps of one
                   consecutive cycles: read as matched in L2, entries and pending lines that the record  BITag (a repeated LowAddr unmatched, two
                   the second sees the pending lines before   before left (Design Specification,         lines freeing the entry).
                   the first's update and answers a line      section 3.2).
                   twice.
   E-5    low      LINKN_BIUNM said "no BI table entry",      Both register rows say what is counted.    Document review.
                   which misses a LowAddr that finds no
                   pending line, and LINKN_DROPPED did not
                   say how an event of several lines counts.
   E-6    low      A host whose E grant the checker did not   None. The directory records only the       Not covered.
                   see (a sweep, a drop, an untracked         grants that it sees, and BIRSP_E takes
                   request) answers BIRspE, and a later S     nothing from an owner and makes none.
                   grant to another host is not flagged.
   E-7    low      The pin table mixes the plan's edge        None. The table gives the plan's edges;    Not covered.
                   lengths with placed ones (top north 250    the placed pins are in the Top Floorplan.
                   um, south 238 um).
   E-8    low      HREADYOUT was said to be high from the     The sentence excepts a held transfer.      Document review.
                   fourth edge until the end of a fab reset,
                   against the held transfer of the two
                   cycles before the end.
   E-9    low      A counter read whose link's lnk_live       None in this change; the case was not      Not covered.
                   falls at the edge that ends the transfer   simulated.
                   is owed ERROR by the letter of section 7,
                   but the transfer already ends with OKAY.
   ====== ======== ========================================== ========================================== ==========================================

.. ============================================================================
.. models.rst               Murphi models of the directory rules
.. ============================================================================

==================================
Atrium-DIRCHK Protocol Models
==================================

1 Message Model
===============

1.1 Contents
------------

dirchk_msgs.m models the back-invalidate flow of one line as the checker sees
it at the taps. Two hosts, each with two Tags, talk to one device over their
own links. Each link has an ordered M2S queue and an ordered S2M queue of depth
three, and a tap point inside each queue. A message is captured when it passes
the tap, which happens in its own step, so the captures of different links
interleave freely while each link keeps its order. The capture step also runs
the partition's tracker and BI table and applies the resulting event to the
checker's directory. The merged stream therefore reaches the checker in
capture order, which is the timestamp order.

The agents of the model are listed below.

.. table:: Agents of the message model

   ============ ===================================================================
   agent        behaviour
   ============ ===================================================================
   host         MemRd with SnpData or SnpInv, MemWr giving up an E line,
                MemClnEvct, silent drop of an S line, BIRspI or BIRspS to a
                BISnpData, BIRspI, BIRspS or (from E) BIRspE to a BISnpCur,
                BIRspI to a BISnpInv, MemWr followed by BIRspI to a BISnpInv
                while in E
   device       one request of the line at a time, BISnpInv to every other
                holder before Cmp-E, BISnpData to an E holder before Cmp-S,
                Cmp-E to SnpData when no other host holds the line, recall of
                the line by BISnpInv, BISnpCur to an E holder to read its
                current data, Cmp to MemWr and MemClnEvct
   faulty       with FAULTY_DEVICE set, one Cmp-E or Cmp-S that skips the
   device       snoops that the device's own record requires
   partition    tracker per Tag (SnpData and SnpInv allocate, any NDR frees), one
                BI table entry per link, record to event mapping of the
                interface specification
   checker      sharers, exclusive, pend_inv and the pending-E slot of the line,
                updated by the rules of the design specification
   ============ ===================================================================

A message that its receiver does not expect in its state stops the run with an
error. The device, for example, rejects a BIRsp with no BISnp outstanding and a
MemWr from a host that does not own the line.

1.2 Properties
--------------

The checked properties are listed below.

.. table:: Properties of the message model

   ==================================== =============================================
   property                             form
   ==================================== =============================================
   at most one E owner, and an E owner  invariant on the hosts' caches, legal
   excludes every other holder          device
   no violation on legal traffic        invariant, legal device
   every breach is reported             invariant, a grant received while another
                                        cache holds the line in a conflicting
                                        state implies a violation
   order                                invariant, with every queue empty and no
                                        request open the checker's sharers and
                                        exclusive flag equal the device's record,
                                        and pend_inv, the pending-E slot, the
                                        tracker and the BI table are empty
   owner kept                           invariant, legal and faulty device, the
                                        host whose Cmp-E the tap saw last stays
                                        the recorded owner until the tap sees its
                                        MemWr, MemClnEvct, BIRspI or BIRspS, or
                                        another grant
   deadlock freedom                     no state without a successor, and a quiet
                                        state can be reached from every state
                                        (liveness)
   no NO_SNOOP on legal traffic         assertion
   ==================================== =============================================

1.3 Results
-----------

The runs of make model with MODEL_THREADS=2 give the figures below. The
times are those of the model checker alone, without rumur and gcc.

.. table:: Message model runs

   ============== ====== ============ ============= ======== ========================
   run            hosts  device       states        time     result
   ============== ====== ============ ============= ======== ========================
   msgs           2      legal        72,162        2 s      pass
   msgs_faulty    2      faulty       759,659       33 s     pass
   msgs_three     3      legal        7,991,964     141 s    pass, without liveness
   msgs_no_evict  2      legal        under 5,000   0 s      fails as expected
   msgs_e_as_s    2      legal        under 2,000   0 s      fails as expected
   msgs_any_s     2      faulty       under 25,000  1 s      fails as expected
   ============== ====== ============ ============= ======== ========================

A failing run stops at its first error, and its state count varies from run
to run because the threads reach different first traces. The first error can
also differ: msgs_no_evict stops either at the false violation or at the
order invariant, since a checker that keeps a host after its write-back
breaks both. The three-host run with its liveness proof passed in 417 s
with four threads, over the five-minute limit, so the liveness property is
removed from that variant.
msgs_no_evict drops the EVICT event and must report a violation on legal
traffic (section 3.4). msgs_e_as_s maps BIRspE to BIRSP_S and must lose an
owner that keeps E (section 3.5). It stops at the owner invariant, or at the
order invariant in the quiet state that follows. msgs_any_s lets a BIRSP_S
from any host clear the exclusive flag and must lose the owner after a faulty
grant (section 3.6). A run with the GRANT_E check removed from the checker
was made once to confirm that the breach invariant fails, which it did after
587 states.

1.4 Omissions
-------------

The model leaves out data values, MemWrPtl, SnpCur, Cmp-M and the BIConflict
flow. BISnpCur goes only to an E holder, and BIRspE answers only BISnpCur.
The three-host run also leaves out the liveness property, which took 417 s
with four threads. CXL lets the Req, RwD and BIRsp channels pass each other, but
the model keeps each direction of a link in one ordered queue. BITag is not
modelled because at most one BISnp per host is outstanding for one line. The
partition's pipeline, FIFO drops, the merge tree and late events are replaced
by the capture order. Only S lines are dropped silently. A host gives up a line
only while it has no request of its own outstanding for that line, because a
cache blocks the line while its request is open.

Block BISnps and BIRsps are not modelled. The model holds one line, and a block
needs at least two lines of one group, each with its own caches, queues,
device record and checker slot. Two lines would give on the order of the
square of the 72,162 states of one line, far past the five-minute limit. The
BI table's pending lines, the answers by LowAddr and the split of a block
event into one event per line are covered by the cases of the reference
model instead (Verification Plan, section 5).

2 Bank Pipeline Model
=====================

2.1 Contents
------------

dirchk_bank.m models one bank cycle by cycle. Each rule firing is one clock
edge, which applies the SRAM writes, the B0 read, the B2 update, the root's
dispatch and the sweep control together. The stages are those of the design
specification: the dispatch register and the SRAM read in B0, the registered
SRAM outputs in B1, the forward, check, update and write buffer load in B2, and
the write in the first cycle in which the written SRAM has no read. The root
holds an event for one cycle when the bank took one in the previous cycle. A
window write makes the root hold, the bank drain, the forwards clear, and then
a sweep zeroes every word. A core reset clears the control state and starts the
sweep.

Every event is also applied, at its B2 cycle, to a sequential directory that
has no pipeline. The kind and host of an event are chosen when it reaches B2,
since no earlier stage depends on them. This gives the same behaviour with far
fewer states. The kinds are the eight of the design specification, BIRSP_E
included.

The tables are two directory SRAMs of two words of two slots and a pending-E
SRAM of two words of four slots, with two hosts. The address split of a line l
inside the bank is given below beside the real one, where l is w[12:2].

.. table:: Address split of the bank model

   ================ ============= ==============
   field            design        model
   ================ ============= ==============
   directory slot   w[3:2]        l[0]
   directory SRAM   w[4]          l[1]
   directory word   w[12:5]       l[2]
   pending-E slot   w[5:2]        l[1:0]
   pending-E word   w[12:6]       l[2]
   ================ ============= ==============

A model line l corresponds to w = 4 l[0] + 16 l[1] + 64 l[2] in bank 0, which
keeps every collision of the model (same line, same word, other SRAM with the
same pending-E word, other word).

2.2 Properties
--------------

Every verdict (class and the four rule flags) must equal the sequential
directory's verdict for the same event. Whenever the bank is quiet (root empty,
B0 to B2 empty, no write pending, no sweep), every directory and pending-E word
must equal the sequential directory. The model also asserts that a write buffer
is never loaded while its write is pending, that the sweep never shares a port
with a read or a write, and that the root never holds an event for more than
one cycle outside a sweep. A quiet state must be reachable from every state.
Cover points confirm that a write is held back by a read, that both forwards
are used, that the pending-E word is forwarded alone, that the root holds an
event through a sweep and that a core reset drops a pending write.

2.3 Results
-----------

Each run is bounded to three events and one window write or core reset. The
runs of make model with MODEL_THREADS=2 give the figures below.

.. table:: Bank model runs

   ============== ============================= ============= ======== ==================
   run            forward rule                  states        time     result
   ============== ============================= ============= ======== ==================
   bank           corrected (section 4)         1,382,582     79 s     pass
   bank_planned   only while the write pends    under 40,000  0 s      fails as expected
   bank_keep_fwd  corrected, sweep keeps it     570 to        0 to     fails as expected
                                                651,918       10 s
   ============== ============================= ============= ======== ==================

The two failing variants stop at a wrong verdict or at a stale word in a
quiet bank, whichever trace the threads reach first. Both errors come from
the same wrong forward, so either counts. The state counts of bank_keep_fwd
are those of six runs.

One-off runs of the planned rule settled the question of spacing. With events
offered at a spacing of three cycles or more, the planned rule failed at a
spacing of three (section 3.2). With a spacing of four or more it passed
(754,488 states, 21 s). With an assertion on the forward condition in place of
the verdict check, the planned forward never fired in any of 1,990,232 states.

2.4 Omissions
-------------

The model has one bank, and the traffic of the other banks appears only as
idle cycles at the root. Events outside the window and late events, which take
the bypass, are left out, as are the verdict OR and the output registers. The
sweep is two cycles long instead of 256. In the design a pending-E word covers
two directory words in each SRAM, and in the model it covers one. The lines of
a block event reach the root as separate events, and the four lines of a
group fall in four different banks (w[1:0]), so a bank sees at most one of
them and the model needs no block events. The pipeline and the sequential
directory apply the same rules, so the model checks the pipeline and not the
rules. A wrong rule, such as a BIRSP_S that clears the exclusive flag of
another host, passes it, and the message model checks the rules instead. A run with
four events was stopped after 300 s at 24.9 million states, so each run holds
three events, enough for two events to collide and a third to observe the
result. A window write during a drain or a sweep is not modelled.

3 Counterexamples
=================

3.1 Planned forward at a spacing of two
---------------------------------------

Under the planned rule a forward needs the earlier write to be pending when the
later event is in B2. An event that follows at a spacing of two reads its word
in the same cycle as the earlier B2, before the write, but the write lands in
the next cycle, so at the later B2 it is no longer pending. The trace below
has E1 = REQ_E from host 0 and E2 = REQ_E from host 1 on the same line.

.. table:: Planned forward, spacing two

   ====== ============= ============= ===== ======================= ===============
   cycle  root          B0            B1    B2                      write buffer
   ====== ============= ============= ===== ======================= ===============
   0      releases E1
   1      E2 stalled    E1 reads
   2      releases E2                 E1
   3                    E2 reads old        E1 sets host 0          loaded
   4                                  E2                            written
   5                                        E2 uses the old word    empty
   ====== ============= ============= ===== ======================= ===============

E2 gets no COMPETING flag, and its write clears host 0's pending request. The
sequential directory flags COMPETING.

3.2 Planned forward at a spacing of three
-----------------------------------------

At a spacing of three the later read holds the earlier write back by one
cycle, and the write still lands before the later B2. The trace below has the
same two events as section 3.1.

.. table:: Planned forward, spacing three

   ====== ============= ============= ===== ======================= ===============
   cycle  root          B0            B1    B2                      write buffer
   ====== ============= ============= ===== ======================= ===============
   0      releases E1
   1                    E1 reads
   2                                  E1
   3      releases E2                       E1 sets host 0          loaded
   4                    E2 reads old                                held back
   5                                  E2                            written
   6                                        E2 uses the old word    empty
   ====== ============= ============= ===== ======================= ===============

3.3 Forward kept across a sweep
-------------------------------

With the corrected rule the buffer keeps its words after the write. If the
sweep does not clear the forward, the first event of the new window on the same
word takes the old window's word. The trace below has E1 = REQ_E host 0 at
w = 0x010, E2 = REQ_E host 0 at w = 0x004 (same pending-E word, other
directory SRAM) and E3 = REQ_E host 1 at w = 0x010.

.. table:: Forward kept across a sweep

   ====== ===================== ============== ===== ========================== ==========
   cycle  root                  B0             B1    B2                         buffer
   ====== ===================== ============== ===== ========================== ==========
   0      releases E1
   1      E2 stalled            E1 reads
   2      window write                         E1
   3      holds E2                                   E1 sets host 0 at 0x010    loaded
   4      holds E2                                                              written
   5, 6   holds E2              sweep writes
                                zero
   7      releases E2
   8      E3 stalled            E2 reads zero
   9      releases E3                          E2
   10                           E3 reads             E2 takes E1's word         loaded
   11                                          E3                               written
   12                                                E3 takes E2's word and
                                                     flags COMPETING
   ====== ===================== ============== ===== ========================== ==========

The sequential directory, zeroed by the sweep, gives E3 no flag.

3.4 Write-back and clean evict without EVICT
--------------------------------------------

Without the EVICT event the message model reports a violation on legal traffic
at once. The runs found both halves of design review finding DR-2. The
write-back case is given below in the order of the merged stream.

.. table:: Write-back without EVICT

   ===== ====== ====================== =========== ===================================
   step  link   record                 event       checker
   ===== ====== ====================== =========== ===================================
   1     1      M2S MemRd SnpInv       REQ_E       pending-E slot host 1
   2     0      M2S MemRd SnpInv       REQ_E       COMPETING
   3     1      S2M Cmp-E              GRANT_E     host 1 exclusive
   4     1      M2S MemWr, Invalid     none        host 1 still recorded
   5     0      S2M Cmp-E, no BISnp    GRANT_E     E_SHARED, a false violation
   ===== ====== ====================== =========== ===================================

The clean-evict case follows the same pattern. A host that holds E sends
MemClnEvct, and the other host then gets Cmp-S (S_OWNED) or Cmp-E (E_SHARED)
with no BISnp.

3.5 BIRspE taken as BIRSP_S
---------------------------

A host that answers a BISnpCur with BIRspE keeps its E line. When BIRspE makes
BIRSP_S, the checker clears the exclusive flag of that owner, and a later Cmp-S
to another host that skipped the owner's snoop is not flagged. msgs_e_as_s
stops at the owner invariant after four captures, given below.

.. table:: BIRspE taken as BIRSP_S

   ===== ====== ====================== =========== ===================================
   step  link   record                 event       checker
   ===== ====== ====================== =========== ===================================
   1     0      M2S MemRd SnpInv       REQ_E       pending-E slot host 0
   2     0      S2M Cmp-E              GRANT_E     host 0 owner
   3     0      S2M BISnpCur           BISNP       host 0 in pend_inv
   4     0      M2S BIRspE             BIRSP_S     exclusive cleared, host 0 still in E
   ===== ====== ====================== =========== ===================================

With BIRSP_E the flag stays set and only pend_inv changes.

3.6 BIRSP_S from a host that is not the owner
---------------------------------------------

A BISnp can be answered after the device has already granted E to another
host. When every BIRSP_S clears the exclusive flag, the late answer removes
the new owner. msgs_any_s needs one faulty grant to reach this, and stops at
the owner invariant after the captures below.

.. table:: BIRSP_S from a host that is not the owner

   ===== ====== ====================== =========== ===================================
   step  link   record                 event       checker
   ===== ====== ====================== =========== ===================================
   1     1      M2S MemRd SnpInv       REQ_E       pending-E slot host 1
   2     0      M2S MemRd SnpInv       REQ_E       COMPETING
   3     1      S2M Cmp-E              GRANT_E     host 1 owner
   4     1      S2M BISnpCur           BISNP       host 1 in pend_inv
   5     0      S2M Cmp-E, faulty      GRANT_E     E_SHARED, UNSOLICITED, host 0 owner
   6     1      M2S BIRspS             BIRSP_S     exclusive cleared, host 0 still in E
   ===== ====== ====================== =========== ===================================

The faulty Cmp-E is reported at step 5, so the breach invariant, which asks
only for some violation, holds. A second faulty grant, a Cmp-S to host 1
while host 0 holds E, would then pass without S_OWNED. The owner invariant
catches the loss at step 6 with one fault. With the owner rule, BIRSP_S from
host 1 leaves host 0 the owner.

4 Rules Decided by the Models
=============================

The rules below were left open by the plan or corrected by the models. They
are part of the specification.

.. table:: Rules decided by the models

   ==== ======================================================================
   id   rule
   ==== ======================================================================
   M1   The write buffer keeps the last directory word and the last pending-E
        word that the bank loaded, also after they are written. B2 takes the
        buffered directory word whenever the bank's previous event used the
        same directory SRAM and word address (w[4], w[12:5]), and the buffered
        pending-E word whenever that event used the same pending-E word
        address (w[12:6]), whether the write is pending or not. The planned
        condition, a write still pending at B2, never holds, because every
        write lands before the next event's B2.
   M2   Every event writes back both of its words, changed or not.
   M3   A directory write goes in the first cycle with no read of its own SRAM,
        and a pending-E write in the first cycle with no event in B0. Every
        write lands within two cycles of its B2, before the next load of the
        buffer.
   M4   The root releases nothing from the cycle in which a window write takes
        effect. Events already released finish under the old window. An event
        that the root holds, stalled or not, is released in the cycle after the
        last sweep write and is judged against the new window.
   M5   The sweep starts once B0 to B2 are empty and both buffers are written.
        The forwards are cleared at that point, so no word of the old window
        reaches the new one.
   M6   Core reset clears the stage valid bits, both buffers, the forwards and
        the root. A pending write is lost, which is harmless because the sweep
        zeroes its word.
   M7   A BIRSP_I, BIRSP_S or BIRSP_E from a host with no BISnp pending is
        flagged NO_SNOOP, and its directory update still applies.
   M8   GRANT_S to the current E owner is no violation. The owner stays a
        sharer and the exclusive flag is cleared.
   M9   The pending-E slot keeps the first requester. A REQ_E from that host
        again changes nothing and raises no flag. GRANT_E to another host is
        flagged UNSOLICITED and leaves the slot as it is.
   M10  Legal traffic raises COMPETING (two SnpInv requests open at once),
        UNSOLICITED (Cmp-E to a MemRd SnpData, or to the later of two hosts
        that requested E at once) and NOT_SHARER (a BISnp that crosses the tap after
        the host's write-back or clean evict). These flags are informational.
        Legal traffic never raises NO_SNOOP, E_SHARED or S_OWNED.
   M11  A grant is judged against the events that precede it on the merged
        stream. A grant that follows the other holder's write-back or clean
        evict is not a violation, even when the device sent it before it had
        received that message. The model shows that no two caches then hold
        the line at once.
   ==== ======================================================================

5 Testbench Cases
=================

Each counterexample above becomes a testbench case. Events are given in merged
order with their window index w, all in bank 0 unless stated. Host h is the
host on link h. Two events of one bank that are adjacent in the merged order,
or have one event of another bank between them, are two cycles apart. Two
events of other banks between them give three cycles, and three give four.

.. table:: Testbench cases from the models

   ===== ========================================================= =========================
   case  sequence                                                  expected
   ===== ========================================================= =========================
   T1    REQ_E host 0 at 0x000, REQ_E host 1 at 0x000, adjacent    second: COMPETING
   T2    as T1 with two REQ_E of banks 1 and 2 (w = 0x001,         second: COMPETING
         0x002) between them, spacing three
   T3    as T1 with three events of banks 1 to 3 between them,     second: COMPETING
         spacing four
   T4    REQ_E host 0 at 0x000, REQ_E host 1 at 0x004 adjacent,    GRANT_E: no flag, no
         then Cmp-E to host 0's request (GRANT_E host 0 at 0x000)  violation
   T5    GRANT_E host 0 at 0x000, GRANT_S host 1 at 0x000          second: S_OWNED
         adjacent after their requests, and again with two
         other-bank events between
   T6    REQ_E host 0 at 0x010, WINDOW_LO written with its own     last: no flag
         value, wait until STATUS bit 0 clears, REQ_E host 0 at
         0x004, REQ_E host 1 at 0x010 adjacent
   T7    section 3.4: MemRd SnpInv from hosts 1 and 0, Cmp-E to    no violation, COMPETING
         host 1, MemWr Invalid from host 1, Cmp-E to host 0 with   on step 2, UNSOLICITED
         no BISnp                                                  on step 5
   T8    MemRd SnpData from host 0, Cmp-E to host 0, MemClnEvct    no violation,
         from host 0, MemRd SnpData from host 1, Cmp-S to host 1   UNSOLICITED on the Cmp-E
   T9    section 3.5: MemRd SnpInv and Cmp-E to host 4, BISnpCur   Cmp-S: S_OWNED, other 4
         to host 4, BIRspE from host 4, then MemRd SnpData and
         Cmp-S to host 1, once with BIRspE and once with BIRspEBlk
   T10   section 3.6: MemRd SnpData and Cmp-S to host 0,           Cmp-E: E_SHARED, other 0.
         BISnpData to host 0, MemRd SnpInv and Cmp-E to host 4,    Cmp-S: S_OWNED, other 4
         BIRspS from host 0, MemRd SnpData and Cmp-S to host 1,
         once with BIRspS and once with BIRspSBlk
   ===== ========================================================= =========================

6 Running the Models
====================

make model builds each run with rumur, compiles it with gcc -O2 -mcx16 and runs
it on MODEL_THREADS threads (4 unless set), one run after the other. With two
threads the whole target took 338 s, and the longest run, msgs_three, took
141 s of the 300 s allowed. With four threads they took 267 s and 73 s. An expected failure counts as passed only when
the run reports one of the errors named for it, and the target fails when a
run that must pass finds an error, when an expected failure passes or stops
at another error, or when a run exceeds 300 s. A variant given only an error
that it does not reach was seen to fail the target. The variants are made by
editing one or two constants of the model (FAULTY_DEVICE, HOSTS,
EVICT_EVENTS, BIRSP_E_EVENT, OWNER_BIRSP_S, FORWARD_AS_PLANNED,
SWEEP_CLEARS_FORWARD). Logs, generated C and binaries go to
build/model.

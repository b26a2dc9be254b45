.. ============================================================================
.. runs.rst                 Table of runs
.. ============================================================================

=============
Run Table
=============

Each run that decided something is listed below with the stage it reached.
WNS and TNS are setup at SS, hold is at FF, all in ps. Placement figures use
ideal clocks and placement parasitics. Overflow and DRC are not measured
before global routing.

.. table:: Runs

   ====================== ========== ========= ============= ======= ======= =========== ========== ========= ===============
   run                    commit     level     stage         WNS     TNS     hold        overflow   DRC       area (um2)
   ====================== ========== ========= ============= ======= ======= =========== ========== ========= ===============
   port-trial-place       ac7f3be    partition placement     +0.2    0       +12.7       \-         \-        4,618 (cells)
   top-trial-place        caa4bb8    top       placement     +1.7    0       \-          \-         \-        3,831 (own cells)
   ====================== ========== ========= ============= ======= ======= =========== ========== ========= ===============

Each run has its record in this folder, named by its date and run.

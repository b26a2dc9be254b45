.. ============================================================================
.. index.rst                Contents of the design documents
.. ============================================================================

=============
Atrium-DIRCHK
=============

The design documents, in reading order; each is a reStructuredText file of
its own in this folder.

* Design Specification (spec.rst)
* Interface Specification (interface.rst)
* Protocol Models (models.rst)
* Verification (verification.rst)
* Port Partition Physical Flow (flow.rst)
* Top Floorplan (floorplan_top.rst)
* Integration Notes (integration.rst)
* Project Checks (checks.rst)
* Design Review (design_review.rst)

.. ============================================================================
.. index.rst                Contents of the design documents
.. ============================================================================

=============
Atrium-DIRCHK
=============

.. toctree::
   :maxdepth: 2

   spec
   interface
   models
   verification
   flow
   floorplan_top
   integration
   checks
   design_review

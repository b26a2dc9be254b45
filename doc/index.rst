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
   design_review

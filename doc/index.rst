malimbe-pra
===========

ODUC2 hitless protection realigner on ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review

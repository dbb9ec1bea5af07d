Akutan-TMU
==========

Akutan-TMU is the tag-matching unit of one 400G NIC port, built on ASAP7. It
matches host postings against parser headers in hashed match banks, issues a
DMA command for every match, and counts completion tokens for the host.

.. toctree::
   :maxdepth: 2

   specification
   interface
   bank
   units_core
   units_host
   crossings
   scan
   integration
   verification
   own_checks
   testbench
   models
   design_review

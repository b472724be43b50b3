Pumlumon-MMU
============

Pumlumon-MMU is the 4,096-entry second-level TLB and radix page-table
walker of one server core, in ASAP7 at 0.9 GHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   partitions
   integration
   design_review

===========
Sorachi-ECC
===========

Sorachi-ECC is the chipkill codec of a DDR5 memory controller, built in
ASAP7 as eight hardened subchannel partitions around a shared parity cache.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review

Kaolack-TXS
===========

Kaolack-TXS is the deterministic transaction scheduler of the OLTP accelerator. It queues the keys of
every transaction on lock lists in eight banks, in arrival order, and dispatches a transaction once it
holds all of its keys, so that the dispatch order depends only on the inputs and their timing. The
block runs at 900 MHz in ASAP7 and carries the memory controllers' record-read bus through to the
east.

.. toctree::
   :maxdepth: 2

   interface
   plan
   bank
   models
   verification
   design_review
   integration
   floorplan
   flow
   checks

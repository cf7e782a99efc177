Receive Beamformer
==================

.. toctree::
   :maxdepth: 1

   specification
   interface
   pinout
   clocks
   timing_budgets
   floorplan
   capture
   conditioning
   engine
   memory
   protocol
   output
   bridge
   cine
   transmit
   safety
   model
   testbench
   design_review

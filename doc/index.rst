Altair-EQ
=========

Altair-EQ is a four-channel echo-cancelling DP-16QAM receive equalizer in
ASAP7 at 1.5 GHz.

.. toctree::
   :maxdepth: 2

   specification
   datapath
   interface
   model
   verification
   flow
   integration
   clock_report
   design_review

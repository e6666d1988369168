Bunch-by-bunch feedback core
============================

``bbfb_core`` filters the samples of every bunch in a storage ring and returns
one kick per bucket to the kick DAC driver, on IHP SG13G2 at 120 MHz.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   design_review

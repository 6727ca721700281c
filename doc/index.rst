Maseru-CRU
==========

Maseru-CRU is the cluster reconstruction unit of our photon-counting CT readout
chip, built in IHP SG13G2.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review

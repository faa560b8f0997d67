Assabet-NCC
===========

Assabet-NCC is a normalized disk-template correlator and peak finder for 4D-STEM detector frames, in IHP SG13G2 at 160 MHz.

.. toctree::
   :maxdepth: 1

   interface
   plan
   design_review
   verification
   integration
   releases

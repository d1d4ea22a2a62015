Pteropod-DIBR
=============

Pteropod-DIBR is the eight-view depth-image-based rendering engine of an 8K autostereoscopic TV SoC, built in ASAP7 at 1.188 GHz as a top level of shared logic around eight hardened view engines.

.. toctree::
   :maxdepth: 2

   specification
   interface
   function
   verification
   integration
   design_review
   release_notes

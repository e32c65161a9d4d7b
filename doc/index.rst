Omdurman-MAU
============

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   verification
   design_review

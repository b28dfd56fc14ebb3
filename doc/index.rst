zomba-srf
=========

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   flow_release
   release
   design_review

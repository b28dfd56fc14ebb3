zomba-srf
=========

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   flow_release
   design_review

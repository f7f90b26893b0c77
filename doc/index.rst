.. ============================================================================
.. index.rst : document index
.. ============================================================================

##############################
Edasich-IOMMU documents
##############################

Edasich-IOMMU is the alternate-view IOMMU translation front end of a server
root complex, in ASAP7 at 1.0 GHz. Its documents are listed below.

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   budget
   design_review

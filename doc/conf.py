# ============================================================================
# conf.py : Sphinx settings for the documents
# ============================================================================

project = "Edasich-IOMMU"
root_doc = "index"
master_doc = "index"
exclude_patterns = []
numfig = False

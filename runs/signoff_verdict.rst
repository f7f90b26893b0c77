Sign-off verdict of ``make signoff``
====================================

``signoff run`` exits 0 for SIGNOFF PASS, for SIGNOFF OPEN (every failure on
the pending list) and for SIGNOFF PARTIAL. The rule that wrote each level's
``build/signoff/LEVEL.status`` kept that exit status, and ``signoff-runs``
failed a level only when its status was not 0, so a level whose misses all
stand in ``signoff/pending`` passed ``make signoff``.

Shown at cbea2c6 by writing the status that an OPEN run leaves (0) for every
level and making ``signoff-runs`` without its runs:

.. code-block:: text

   $ make -o build/signoff/iotlb_slice.status -o build/signoff/context_partition.status \
       -o build/signoff/edasich_iommu.status signoff-runs; echo rc=$?
   rc=0

The status file now holds the verdict read from the run's ``report.json``
(PASS, OPEN, PARTIAL or FAIL), and ``signoff-runs`` fails unless every level
reads PASS. A missing or unreadable report stops the status rule, and a
missing status file fails the judgement. ``make signoff-runs-bad``, part of
``make test``, gives the slice the verdict OPEN and the other levels PASS and
must see the judgement fail:

.. code-block:: text

   not signed off: iotlb_slice:OPEN
   signoff-runs rejected a level left OPEN, as it must

With all three levels at PASS the same judgement passes, and with the top's
status file removed it fails with ``edasich_iommu:missing``.

Sign-off after the closure work
===============================

Whole runs of the sign-off command (1.6d) on the partition's layout of commit e79f91d and the
top's layout of run G (:doc:`shift_timing_closure`), built from commit e79f91d's flow and the RTL
of commit 2f581ef, eight jobs each.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
     - setup (func, SS)
     - hold (FF)
     - IR drop
     - power
     - mutants, all / control
   * - ``member_rx``
     - SIGNOFF PASS, 28 checks
     - 11 min 9 s
     - +230.3 ps
     - +12.6 ps
     - 0.21% (limit 0.3%)
     - 8.56 mW
     - 30 of 30 / 19 of 20
   * - ``realigner``
     - SIGNOFF FAIL, record only
     - 29 min 13 s
     - +33.2 ps
     - +10.1 ps
     - 0.53% (limit 1.7%)
     - 135.7 mW (estimate)
     - 27 of 30 / 19 of 20

The top's one failure was the record check, which holds the run's main figures within 2% of
``runs/signoff.csv``, and the layout had moved on since the figures there were taken::

    FAIL  record       13 of 16 items passed, 0 s
            fail cell_area_um2: 5139.6, recorded as 5699.9 (within 114)
            fail timed_endpoints: 39828, recorded as 37824 (within 756)
            fail wire_length_um: 6.663e+05, recorded as 7.178e+05 (within 1.44e+04)

The top's cells lost 10% of their area (fewer hold and repair cells) and 7% of its wire length
(the output registers in their region), and the new settings-transfer bench run adds endpoints.
The figures of both runs went into ``runs/signoff.csv``, and every other check passed, the levels
check on the partition's PASS among them. The top's goals hold: die area 81,968 of 81,969 um2
and output 223.65 Gb/s. Its clock skew at port registers reads 107.0 ps against the partition's
57.3 ps, both inside the command's own bars.

The equivalence checks proved both final netlists equal to their synthesis. The partition's RTL
check proved 229 of 229 outputs and 5,635 of 5,713 registers' next states equal to the RTL, all
but 78 of its 17,368 compare points. Those 78 are the CRC partial sums of ``u_oh_extract``
(``u_oh_extract.partial``), which rest on 64 random runs of 20,000 cycles with no difference, not
on a proof. The top's RTL check proved every output and every register's next state (6,737).

DRC ran on the windows that sign-off samples (36 of the partition's 77, 170 of the top's 850), and
markers of rules that stock ASAP7 blocks break too are not judged. ASAP7 has no LVS deck, so lvs
traces the GDS's metal and vias to the cells' pins and extracts no device.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit ed83ef5 (tag ``v1.0``), with
an empty build folder, took 67 min 12 s: both levels to GDS, then the sign-off command on each
beside our own checks, the hand-off and the check of the views. Both GDS files came out bit for
bit those of the runs above (md5 1ff47d6a... partition, 7e2f086a... top), and so did every figure
of the record::

    SIGNOFF PASS member_rx: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS realigner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own-checks: 9 passed, 0 failed
    handoff: 42 files in build/handoff, listed in build/handoff/MANIFEST.tsv, from commit ed83ef52b5c9
    signoff: 0 steps failed

The lock check ran against the specification's locked limits and passed at both levels. The
check of the views passed as in :doc:`view_check`, and the flat run gave +23.3 ps of setup and
+12.1 ps of hold. CI on a clean clone of the same commit, beside this run, passed its ten steps in
11 min 24 s.

GDS written twice from one layout
=================================

Release 2.0's record and release runs routed the same DEF byte for byte and still wrote two different GDS
files. We rebuilt the GDS of release 2.0's final DEF twice more, side by side, through the finish stage's five
steps (DEF to GDS, seal ring, the kit's metal fill, the own gap fill, the own front-end fill), and compared
each step's output with release 2.0's layout under a script that zeroes the date fields of the ``BGNLIB`` and
``BGNSTR`` records before hashing.

Cause
-----

Every step writes the current time into the library and into each of the 473 structures, twice (modified and
accessed). Nothing else differed. With the dates masked, each step's output of the two rebuilds and of release
2.0's layout gave one hash:

.. list-table::
   :header-rows: 1

   * - step
     - date records
     - masked hash, all three
     - raw bytes
   * - DEF to GDS
     - 459
     - 6ca6049b0a9443ae
     - differ from release 2.0
   * - seal ring
     - 460
     - ac39c602d23cadc5
     - differ
   * - kit's metal fill
     - 472
     - 3dfb150549f9bbc3
     - differ, also between the two rebuilds
   * - gap fill
     - 473
     - 4eba9415bf8f090c
     - differ from release 2.0
   * - front-end fill
     - 474
     - eaab50c1d4e275ef
     - differ from release 2.0

The two rebuilds' seal ring output matched in raw bytes only because both were written in the same second.

Fix
---

The three own GDS scripts now write every date as zero (commit afd8026). The kit's seal ring and fill scripts
still date their outputs, but the last step reads and rewrites the whole library, so the final GDS carries no
date. With the change the two rebuilds gave the same final GDS, byte for byte:

::

    GDS stamps rebuild_a/final.gds: 1 library and 473 structure date records, 0 not zero
    GDS stamps release_2.0/final.gds: 1 library and 473 structure date records, 474 not zero

``scripts/check_gds_stamps.py`` now fails the finish stage when any date record of the final GDS is not zero,
and its self-test (five cases: a clean library, a dated library, a dated structure, no structure, a file cut
short) runs in CI. The hand-off writes the GDS's SHA-256 beside it, so that two runs can be compared by one
line.

What was not checked
--------------------

The hand-off's other views (LEF, Liberty, SPEF, reports) were not compared between runs. The record and
release runs of release 2.1 are the test of the fix on a whole build, in the release 2.1 sign-off record.

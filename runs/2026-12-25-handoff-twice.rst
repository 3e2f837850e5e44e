Hand-off views written twice
============================

The GDS dates record left the other hand-off views uncompared. We wrote the hand-off of one finished layout
(release 2.1's layout at the 111 MHz grade) twice with ``make handoff-views THREADS=4`` and compared every file
of ``build/hummock/handoff/`` with ``cmp``, then did the same again after the changes below.

Layout stages before the hand-off
---------------------------------

The build folder had been made under another folder name and moved, and every stage stamp from the floorplan on
named its input files by the old path. The hashes in the stamps matched the files, but make compares the stamp
text, so it would have redone the floorplan, placement, clock trees, routing and ECO. We rewrote the paths in
the stamps and kept their times. The ECO stamp also held the hash of ``Makefile.layout`` before commit afd8026,
which changed only the GDS recipe and the layout self-tests, so we gave it the present hash as well. After that
only the finish stage ran again, because ``flow/gds.py`` and the two fill scripts had changed. Its database,
DEF and netlist came out equal to the ones it replaced, and the new GDS has no date:

::

    GDS stamps build/hummock/final.gds.new: 1 library and 473 structure date records, 0 not zero
    eaab50c1d4e275efbab1d90ae951e0ea3f13b8701d57c2dab71e19439f6cb10d  hummock.gds

Results
-------

Every view was equal byte for byte on the first comparison, and no field had to be masked. Of the 27 session
logs, 24 in the first pair and 26 in the second differed, and only in the run time and memory lines of the
layout tool. A third hand-off at one thread gave the same views again.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - before the changes
     - after the changes
   * - GDS and its SHA-256
     - 2
     - equal
     - equal
   * - LEF abstract
     - 1
     - equal
     - equal
   * - netlists
     - 2
     - equal
     - equal
   * - SPEF, slow, typ, fast
     - 3
     - equal
     - equal
   * - timing models, two grades, three corners
     - 6
     - equal
     - equal
   * - SDC, two grades, three modes
     - 6
     - equal
     - equal
   * - timing reports
     - 18
     - equal
     - equal
   * - IR reports, sources and voltage files
     - 10
     - equal
     - equal
   * - ``SHA256SUMS``
     - 1
     - not written
     - equal
   * - logs
     - 27
     - run times differ
     - run times differ

The two grades' timing models are equal to each other, because a model holds arcs and checks and no clock
period. The ``func`` and ``bist`` timing reports of a grade are equal as well.

Views that could carry a stamp
------------------------------

None of the views holds a date, a user, a host or a path today, but two could with OpenROAD itself in place of
the present layout tool:

- OpenROAD's ``write_sdc`` dates the file unless given ``-no_timestamp``. The hand-off now passes the option,
  which changes no byte with the present tool. An SDC written with its date carries ``# Fri Dec 25 09:14:29
  2026`` below ``Created by write_sdc``.
- OpenROAD's ``write_spef`` writes the time of writing into ``*DATE`` and has no option to leave it out. The
  present tool writes ``*DATE ""``.

``scripts/check_handoff_stamps.py`` now runs at the end of ``handoff-views`` on every file that ``SHA256SUMS``
lists, and stops the hand-off on a stamp. It failed on that dated SDC, written from the final database:

::

    HANDOFF stamp /tmp/stamp_check/tree/grade_111/sdc/hummock_func.sdc: 2 found
      line 5: time of day '09:14:29'
      line 5: date 'Dec 25'

On the hand-off itself it passes in 11 s:

::

    HANDOFF stamps build/hummock/handoff/SHA256SUMS: 48 views checked, 0 with a run stamp or unreadable

Its self-test (``check-handoff-stamps-selftest``, 26 cases) has a good and at least one bad file of each kind,
a file of a kind without a rule, an empty list of views and a list that names a missing file. With a dated SDC
renamed as a good case, the self-test failed with ``25 passed, 1 failed``. The SPEF date was not masked, so a
dated SPEF from another tool will stop the hand-off rather than pass unnoticed.

After the changes the read-back passed as before (``make handoff-readback handoff-selftest THREADS=4``, 109 s):
the layout check, the models and constraints of both grades in the standalone timer, and all 14 self-test
cases.

What was not checked
--------------------

- Each view carries a line that names the layout tool and its version. It is the same in both runs and was
  left in place, so the checksums will change with the tool's version.
- User and host names are caught only in the form ``user@host``.
- The simulations of ``handoff-simulation`` were not run or compared.
- A hand-off from a second build of the layout was not compared, only two hand-offs of one build.

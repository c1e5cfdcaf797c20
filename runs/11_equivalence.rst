Equivalence of the final netlists and the RTL
=============================================

The last netlist of the layout flow of each level (``6_final.v``, with the
scan chains stitched and the clock tree, hold, repair and port buffers in
place) is proved equal to the RTL by ``make equiv-link_group`` and ``make
equiv-lsync_top``, or both by ``make ci-equiv``. The reference is read from
the file list of ``designs/<level>.json``. The top is compared with
``link_group`` as a black box, as synthesis builds it, so each of the six
partition copies is compared at its pins and the partition's own netlist is
proved on its own. The targets read only what the flow left and never start
it. The settings of the check and the limits of a pass are given in
``tools/README.rst``.

The chains exist in the layout only, and the RTL ties ``scan_out`` to 0, so
``scan_out`` is taken off both designs and ``scan_en`` is held at 0. The
proof covers the functional mode. Shifting is covered by the scan shift
check of ``make own-checks`` (run C2 of the record *Own checks on the placed and routed levels*).

Runs
----

===== ====================================================== ==============================
run   what                                                   netlists
===== ====================================================== ==============================
E1    ``make ci-equiv`` on commit fa44154                    final netlists in the layout
                                                             build folder (sha256
                                                             f03e9f0c663e for the
                                                             partition, 5ea54e583029 for
                                                             the top)
E2    the ``equiv-link_group`` recipe on a copy of the       E1's partition netlist with
      partition netlist with one cell changed, on the        instance ``_34745_`` changed
      working tree before d34dd5d                            from AND2x2 to OR2x2
E3    the same for the top                                   E1's top netlist with
                                                             instance ``_056236_`` changed
                                                             from AND2x2 to OR2x2
===== ====================================================== ==============================

Results
-------

==================================== ====================== ======================
figure                               link_group (E1)        lsync_top (E1)
==================================== ====================== ======================
result                               equal (exit 0)         equal (exit 0)
time, of which proving               6.6 s, 5.7 s           11.0 s, 10.3 s
peak memory of the checker           1,062 MB               1,481 MB
points compared                      1,169 of 1,169         4,660 of 4,660
outputs compared                     569                    3,142
pins of boxes compared               600 (8 SRAMs)          1,374 (6 partitions)
registers in the RTL, in the netlist 8,078, 8,072           16,467, 16,467
==================================== ====================== ======================

The whole of E1 took 18.7 s on 4 threads. Its summary lines read::

  equiv link_group: EQUIVALENT (exit 0) in 6.6 s (5.7 s proving, 1062 MB); 1169 of 1169 points compared (569 outputs and 600 box pins in all); 8078 registers in the RTL, 8072 in the netlist
  equiv lsync_top: EQUIVALENT (exit 0) in 11.0 s (10.3 s proving, 1481 MB); 4660 of 4660 points compared (3142 outputs and 1374 box pins in all); 16467 registers in the RTL, 16467 in the netlist

Registers are matched freely, not one to one. The partition's netlist holds
six registers fewer than its reference because synthesis removed registers
that nothing reads (its register record lists 39 as removed and unused).

Changed netlists
----------------

E2 ended as not equal after 33.9 s, with the first difference at
``ring_out_data[0]`` in frame 6, and the target failed. E3 gave no answer:
the search ran out of its share of the 600 s budget at 531.8 s (532.5 s in
all) and the target failed as well. A real fault at the top can therefore
end as no answer rather than as a difference, and it then holds CI for about
9 minutes. Only a proof passes.

Not covered
-----------

- An x of the RTL is taken as any value. The reference findings name an x
  constant in each level and, at the top, two reads that can pass the end of
  an array (``rtl/error_acct.sv`` lines 91 and 92).
- Glitches on clocks and resets and the crossings between ``core_clk`` and
  ``ring_clk`` are not checked, because two clocks are listed. They are left
  to the timing checks.
- The RTL is taken to power up in whichever state serves. The reset sequence
  itself is checked by the reset check of ``make own-checks``.
- ``make ci-equiv`` is not yet a prerequisite of ``make ci``. It has to run
  after ``ci-flow``, which makes the final netlists.

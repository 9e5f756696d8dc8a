Slice run 09: hold buffers crowd the response pins
==================================================

This run rebuilt the slice from synthesis with the global route settings of
run 08's third attempt and with the scan enables exempt across clocks in the
flow. It reached global routing with no overflow, and detailed routing did
not converge.

Clock tree and hold repair
--------------------------

Hold repair after the tree found every port register late against the
inputs, whose minimum delay of 0 counts from the register nearest the mean
clock arrival, and added far more buffers than run 08 (1,666)::

   [INFO RSZ-0046] Found 4173 endpoints with hold violations.
           0 |  0 |    0 | 0 | +0.0% | -49.016 | -26452.473 | u_ingest/data_pin[82]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 7064 hold buffers.

Global route then had no overflow (35.6% of all resources, 587,785 um) and
added 818 more hold buffers.

Detailed routing
----------------

The violations fell to 677 by iteration 15 and then stalled, and rose again
to 3,889 in iteration 21, when the run was stopped. Of the 677 in the report
after iteration 15, 671 lie in one 14 x 8 um box at the south edge, x 124 to
138 um, where the ``rsp_data`` pins enter (260 name an ``rsp_data`` net)::

   ('Lef58EolKeepOut', 261), ('Short', 246), ('Metal Spacing', 62),
   ('Lef58SpacingEndOfLine', 53), ('Lef58CutSpacingTable', 42), ('Cut Short', 13)

The global route's database holds 834 cells in that box, 673 of them BUFx2,
at 63% of its area. The hold buffers of the response inputs sit between the
pins and the decoder's input registers, and the pins' own M2 to M4 access
leaves them no room.

Next
----

The number of hold buffers is the cause, and the difference from run 08's
1,666 is not yet explained. It has to be found from the clock arrival of the
port registers against the input reference before the next route, by
comparing the trees of runs 08 and 09. A placement density limit near the
port edge would spread the buffers but not remove them.

Not checked
-----------

No final database, GDS, views or sign-off exist for this run.

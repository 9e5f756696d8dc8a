Slice run 10: why hold repair needs thousands of buffers
========================================================

This run rebuilt the slice from synthesis to the clock tree on commit
c69df0c with the settings of run 09, to find why the repair after the tree
needed 7,064 hold buffers. It repeated run 09 exactly::

   clock: free registers of clk at 360.2 ps, tolerance 10.0 ps
   clock: trim added 14 delay cells ahead of gates and 94 ahead of leaves
   [INFO RSZ-0046] Found 4173 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -49.016 | -26452.473 | u_ingest/data_pin[82]$_DFF_P_/D

Clock arrival at the port registers
-----------------------------------

The port registers are not late. Their mean clock arrival, midway between
early and late, lies within a few picoseconds of the mean over all 7,720
registers, and the input reference is a register of the decode stage
(``u_decoder/stage0_select[10]``)::

   corner  group       registers  min     mean    max     all registers
   SS      data_pin    193        355.7   361.1   366.0   362.7
   SS      in_data     512        353.3   359.0   364.6   362.7
   FF      data_pin    193        200.2   205.1   209.1   204.2
   FF      in_data     512        196.2   200.7   203.9   204.2

Hold path at a port
-------------------

The hold check of a port input launches at the reference register's early
clock arrival and captures at the port register's late arrival. With the 5%
OCV of the constraints on about 200 ps of tree at FF, the two are 36 ps
apart although both registers sit at the mean::

   186.4   u_decoder/stage0_select[10]$_DFF_P_/CLK, early (launch of rb_wdata_data[82])
   222.5   u_ingest/data_pin[82]$_DFF_P_/CLK, late (capture)
     8.0   clock uncertainty
     6.4   library hold time

With the 10-ps margin of the repair, each of about 1,000 port inputs
(``rb_wdata_data``, ``rb_cmd_data``, ``rsp_data``) needs 45 to 50 ps of
delay at FF between pin and register. The repair used only BUFx2 (13 ps at
FF), since the platform bars every xp cell, and so strung four or five
buffers behind each input pin. The constraints and the clock tree are as
intended. What differs from run 08's 1,666 buffers is not known; run 08 was
built on an earlier machine whose build is lost.

Fix
---

From the clock tree on, the flow now frees the kit's hold buffer cells
HB1xp67 to HB4xp67 for timing repair. The repair picks its hold buffer by
delay per area, and HB4xp67 gives about 34 ps at FF in 1.4 times the area
of a BUFx2. Synthesis and placement keep the platform's list.

Not checked
-----------

The run was stopped after the clock tree stage. No route, GDS or sign-off
exists for it.

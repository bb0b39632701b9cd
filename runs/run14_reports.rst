.. ----------------------------------------------------------------------
.. run14_reports.rst   Short excerpts of run 14's reports
.. ----------------------------------------------------------------------

===========================
Run 14: report excerpts
===========================

Copied from the build folder of run 14 (``build/talus/``), which is not
committed. Each block names its file.

Global route before repair (``logs/8_route.log``, GRT-0096)
=============================================================

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    M1                   0             0            0.00%             0 /  0 /  0
    M2              788216        242831           30.81%             0 /  0 /  0
    M3             1118319        452569           40.47%             0 /  0 /  0
    M4             1037006        258955           24.97%             0 /  0 /  0
    M5             1288673        380115           29.50%             0 /  0 /  0
    M6             1253987        179208           14.29%             0 /  0 /  0
    M7             1331344        153803           11.55%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          6817545       1667481           24.46%             0 /  0 /  0
    
    [INFO GRT-0018] Total wirelength: 1094581 um

Detailed route, markers at the end (``reports/8_route_drc.rpt``)
=================================================================

::

    violation type: Metal Spacing
    	srcs: inst:u_data_col0.g_way\[0\].u_data.u_macro net:u_tag_bank0.entry\[21\]
    	bbox = (35.3860, 294.7200) - (35.4100, 294.7680) on Layer M4
    violation type: Metal Spacing
    	srcs: inst:u_data_col1.g_way\[0\].u_data.u_macro net:u_tag_bank0.entry\[0\]
    	bbox = (60.4100, 294.7200) - (60.4340, 294.7680) on Layer M4
    violation type: Metal Spacing
    	srcs: inst:u_data_col3.g_way\[0\].u_data.u_macro net:u_tag_bank1.entry\[0\]
    	bbox = (151.9100, 294.7200) - (151.9340, 294.7680) on Layer M4
    violation type: Metal Spacing
    	srcs: inst:u_data_col2.g_way\[0\].u_data.u_macro net:u_tag_bank1.entry\[21\]
    	bbox = (126.8860, 294.7200) - (126.9100, 294.7680) on Layer M4

Timing after the ECO stage (``reports/9_eco_summary.txt``, own extraction)
===========================================================================

::

    routed database, extracted
      worst setup slack                   -29.1 ps
      worst hold slack                     -7.2 ps
      total negative setup slack         -344.9 ps
      total negative hold slack           -41.2 ps
    after the ECO
      worst setup slack                     3.9 ps
      worst hold slack                     -7.2 ps
      total negative setup slack            0.0 ps
      total negative hold slack           -41.2 ps
    cells swapped to SLVT                   111

Final stage (``reports/9_final_summary.txt``)
=============================================

::

    worst setup slack                       3.9 ps
    worst hold slack                       -7.2 ps
    total negative setup slack              0.0 ps
    total negative hold slack             -41.2 ps
    router violations                         4

Sign-off run D, failing items (``build/signoff/talus``, printed by ``signoff run``)
===================================================================================

::

    FAIL  electrical   7 of 13 items passed, 480 s
            fail slew/func/SS: 459 pins over; worst u_line_queue.g_entry[6].u_gate.u_icg_split350/SE 3.255 ns (at most 0.32), u_line_queue.g_entry[4].u_gate.u_icg_split274/SE 3.255 ns (at most 0.32)
            fail slew/func/TT: 451 pins over; worst u_line_queue.g_entry[6].u_gate.u_icg_split350/SE 3.291 ns (at most 0.32), u_line_queue.g_entry[4].u_gate.u_icg_split274/SE 3.291 ns (at most 0.32)
            fail slew/func/FF: 492 pins over; worst u_line_queue.g_entry[6].u_gate.u_icg_split350/SE 3.402 ns (at most 0.32), u_line_queue.g_entry[4].u_gate.u_icg_split274/SE 3.401 ns (at most 0.32)
            fail slew/shift/SS: 459 pins over; worst u_line_queue.g_entry[6].u_gate.u_icg_split350/SE 3.255 ns (at most 0.32), u_line_queue.g_entry[4].u_gate.u_icg_split274/SE 3.255 ns (at most 0.32)
            fail slew/shift/TT: 451 pins over; worst u_line_queue.g_entry[6].u_gate.u_icg_split350/SE 3.291 ns (at most 0.32), u_line_queue.g_entry[4].u_gate.u_icg_split274/SE 3.291 ns (at most 0.32)
            fail slew/shift/FF: 492 pins over; worst u_line_queue.g_entry[6].u_gate.u_icg_split350/SE 3.402 ns (at most 0.32), u_line_queue.g_entry[4].u_gate.u_icg_split274/SE 3.401 ns (at most 0.32)
            note: neither Liberty nor the SDC limits fanout
    FAIL  slack        37 of 42 items passed, 483 s
            fail hold/func/FF: -0.007204 ns (at least 0), u_miss.refill_hold[1]_reg/QN to u_data_col0.g_way[0].u_data.u_macro/wd_in[1]; 12 of 23637 endpoints miss, by 0.03903 ns in all
            fail output_setup/shift/SS: -3.7044 ns (at least 0), rst_n to refill_ready; 3 of 622 endpoints miss, by 11.06 ns in all
            fail output_setup/shift/TT: -3.4978 ns (at least 0), rst_n to refill_ready; 3 of 622 endpoints miss, by 10.44 ns in all
            fail output_setup/shift/FF: -3.3817 ns (at least 0), rst_n to refill_ready; 3 of 622 endpoints miss, by 10.09 ns in all
            fail hold/shift/FF: -0.007204 ns (at least 0), u_miss.refill_hold[1]_reg/QN to u_data_col0.g_way[0].u_data.u_macro/wd_in[1]; 12 of 23633 endpoints miss, by 0.03901 ns in all
            note: paths that touch fakeram7_64x21, fakeram7_64x256 are estimates: the timing views are typical only
            note: the worst paths are in build/signoff/talus/timing/MODE/CORNER/setup.rpt and hold.rpt
    FAIL  routing      5 of 6 items passed, 1952 s
            fail rules/Metal_Spacing/M4: 4 in build/signoff/talus/routing/violations.txt: inst:u_data_col0.g_way[0].u_data.u_macro and u_tag_bank0.entry[21] at 35.398 294.744 um, inst:u_data_col1.g_way[0].u_
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

.. ----------------------------------------------------------------------
.. run15_signoff.rst   Sign-off of run 15 (rev A), report excerpts
.. ----------------------------------------------------------------------

==========================================
Run record: sign-off of run 15, rev A
==========================================

``make signoff-reva`` on commit ``92d4d6f`` (database of the ECO stage of
commit ``68c24a2``), alone on the machine at ``-j 6``, 33 min for the
``signoff run`` and its own checks after it. Its printed verdict:

::

    SIGNOFF OPEN talus (not signed off): 29 passed; open: electrical;
    not applicable: frozen, antenna, levels, faults

The open item is the slew row of signoff/pending. Of the own checks,
``check_clocks`` fails (port-register spread, also a row of the pending
list); scan shift, four-state reset and targets pass.

The run before it, with the same database and flow on commit ``68c24a2``
and the pending list of run 14, gave ``SIGNOFF FAIL``: ``slack`` and
``routing`` failed only because the rows for run 14's hold, shift-output and
M4 misses had nothing under them. It wrote runs/signoff.csv (``--record``).

Items of ``slack`` (worst path of each check in ``func``, and the worst of
``shift``), ``electrical``, ``routing``, ``clocks`` and ``ir``, from the
run's report.json:

::

    slack      pass  setup/func/SS: 0.001723 ns (at least 0), u_fetch.redirect_target[6]_reg/QN to u_data_col0.g_way[3].u_data.u_macro/addr_in[3]
    slack      pass  output_setup/func/SS: 0.147 ns (at least 0), u_core_reset.stage2_reg/QN to miss_valid
    slack      pass  hold/func/SS: 0.016203 ns (at least 0), u_line_pair.lp_data[74]_reg/QN to u_miss.fill_low[76]_reg/SI
    slack      pass  output_hold/func/SS: 0.090664 ns (at least 0), u_fetch_queue.g_entry[0].stored[529]_reg/QN to bundle_pc[3]
    slack      pass  setup/func/TT: 0.15632 ns (at least 0), bundle_ready to u_realign.u_gate.u_icg_split384/ENA
    slack      pass  output_setup/func/TT: 0.24284 ns (at least 0), u_core_reset.stage2_reg/QN to miss_valid
    slack      pass  hold/func/TT: 0.009527 ns (at least 0), u_line_queue.g_entry[5].data[456]_reg/QN to u_line_queue.g_entry[7].data[456]_reg/SI
    slack      pass  output_hold/func/TT: 0.060929 ns (at least 0), u_fetch_queue.g_entry[0].stored[529]_reg/QN to bundle_pc[3]
    slack      pass  setup/func/FF: 0.21615 ns (at least 0), bundle_ready to u_realign.u_gate.u_icg_split384/ENA
    slack      pass  output_setup/func/FF: 0.29433 ns (at least 0), u_core_reset.stage2_reg/QN to miss_valid
    slack      pass  hold/func/FF: 0.001223 ns (at least 0), u_miss.refill_hold[233]_reg/QN to u_data_col3.g_way[0].u_data.u_macro/wd_in[233]
    slack      pass  output_hold/func/FF: 0.042362 ns (at least 0), u_fetch_queue.g_entry[0].stored[529]_reg/QN to bundle_pc[3]
    slack      pass  setup/shift/SS: 0.78271 ns (at least 0), u_regs_core.invalidate_ack_reg/QN to u_ahb.u_invalidate_ack_sync.stage1_reg/D
    slack      pass  output_setup/shift/SS: 5.4829 ns (at least 0), u_miss.refill_hold[12]_reg/QN to scan_out[14]
    slack      pass  hold/shift/FF: 0.001223 ns (at least 0), u_miss.refill_hold[233]_reg/QN to u_data_col3.g_way[0].u_data.u_macro/wd_in[233]
    slack      pass  output_hold/shift/FF: 0.042362 ns (at least 0), u_fetch_queue.g_entry[0].stored[529]_reg/QN to bundle_pc[3]
    electrical fail  slew/func/SS: 4 pins over; worst _83248_/A 0.3487 ns (at most 0.32), _83249_/A 0.3487 ns (at most 0.32)
    electrical pass  capacitance/func/SS: 0 pins over; worst _43241_/Y 16.3 fF (at most 23.04)
    electrical fail  slew/func/TT: 2 pins over; worst _83248_/A 0.3524 ns (at most 0.32), _83249_/A 0.3523 ns (at most 0.32)
    electrical pass  capacitance/func/TT: 0 pins over; worst _43241_/Y 16.33 fF (at most 23.04)
    electrical fail  slew/func/FF: 2 pins over; worst _83248_/A 0.3581 ns (at most 0.32), _83249_/A 0.358 ns (at most 0.32)
    electrical pass  capacitance/func/FF: 0 pins over; worst _43241_/Y 16.37 fF (at most 23.04)
    electrical fail  slew/shift/SS: 4 pins over; worst _83248_/A 0.3487 ns (at most 0.32), _83249_/A 0.3487 ns (at most 0.32)
    electrical pass  capacitance/shift/SS: 0 pins over; worst _43241_/Y 16.3 fF (at most 23.04)
    electrical fail  slew/shift/TT: 2 pins over; worst _83248_/A 0.3524 ns (at most 0.32), _83249_/A 0.3523 ns (at most 0.32)
    electrical pass  capacitance/shift/TT: 0 pins over; worst _43241_/Y 16.33 fF (at most 23.04)
    electrical fail  slew/shift/FF: 2 pins over; worst _83248_/A 0.3581 ns (at most 0.32), _83249_/A 0.358 ns (at most 0.32)
    electrical pass  capacitance/shift/FF: 0 pins over; worst _43241_/Y 16.37 fF (at most 23.04)
    electrical pass  port_buffers: 0 ports meet logic with no buffer or pad between
    routing    pass  inside: 0 signal nets have a wire or pin wholly outside the die
    routing    pass  opens: 0 of 67162 signal nets open
    routing    pass  rules: 0 violations
    routing    pass  shorts: 0 shorts
    routing    pass  top_layer: 0 nets above M7
    routing    pass  top_supply_layer: 0 nets above M7
    clocks     pass  tree/func: 9410 clock pins
    clocks     pass  port_skew/func/SS/hclk: 0.0011134 ns (at most 0.125), u_ahb.register_select[0]_reg/CLK at 0.06857, mean 0.06968; 0 of 35 port registers over
    clocks     pass  port_skew/func/SS/clk: 0.053995 ns (at most 0.0588), u_line_queue.g_entry[7].data[236]_reg/CLK at 0.4602, mean 0.4062; 0 of 944 port registers over
    clocks     pass  slew/func/TT: 33.316 ps (at most 60), u_miss.refill_hold[59]_reg/CLK; 0 of 9386 pins over
    clocks     pass  port_skew/func/TT/hclk: 0.0010467 ns (at most 0.125), u_ahb.parity_value[12]_reg/CLK at 0.05163, mean 0.05059; 0 of 35 port registers over
    clocks     pass  port_skew/func/TT/clk: 0.04162 ns (at most 0.0588), u_fetch.redirect_target[16]_reg/CLK at 0.3543, mean 0.3126; 0 of 944 port registers over
    clocks     pass  port_skew/func/FF/hclk: 0.0010572 ns (at most 0.125), u_ahb.parity_value[12]_reg/CLK at 0.04192, mean 0.04086; 0 of 35 port registers over
    clocks     pass  port_skew/func/FF/clk: 0.046274 ns (at most 0.0588), u_fetch.redirect_target[16]_reg/CLK at 0.3085, mean 0.2623; 0 of 944 port registers over
    clocks     pass  tree/shift: 9410 clock pins
    clocks     pass  port_skew/shift/SS/hclk: 0.0011134 ns (at most 0.5), u_ahb.register_select[0]_reg/CLK at 0.06857, mean 0.06968; 0 of 35 port registers over
    clocks     pass  port_skew/shift/SS/clk: 0.053995 ns (at most 0.5), u_line_queue.g_entry[7].data[236]_reg/CLK at 0.4602, mean 0.4062; 0 of 943 port registers over
    clocks     pass  slew/shift/TT: 33.316 ps (at most 60), u_miss.refill_hold[59]_reg/CLK; 0 of 9386 pins over
    clocks     pass  port_skew/shift/TT/hclk: 0.0010467 ns (at most 0.5), u_ahb.parity_value[12]_reg/CLK at 0.05163, mean 0.05059; 0 of 35 port registers over
    clocks     pass  port_skew/shift/TT/clk: 0.04162 ns (at most 0.5), u_fetch.redirect_target[16]_reg/CLK at 0.3543, mean 0.3126; 0 of 943 port registers over
    clocks     pass  port_skew/shift/FF/hclk: 0.0010572 ns (at most 0.5), u_ahb.parity_value[12]_reg/CLK at 0.04192, mean 0.04086; 0 of 35 port registers over
    clocks     pass  port_skew/shift/FF/clk: 0.046274 ns (at most 0.5), u_fetch.redirect_target[16]_reg/CLK at 0.3085, mean 0.2623; 0 of 943 port registers over
    ir         pass  drop/VDD: 1.5416 % (at most 3), 10.8 mV at u_tag_bank0.g_way[0].u_tag.u_macro (32.655, 311.904)
    ir         pass  drop/VSS: 1.5234 % (at most 3), 10.7 mV at u_tag_bank0.g_way[0].u_tag.u_macro (32.655, 311.904)
    drc        pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    drc        pass  gds/cells: 0 cells differ between the GDS and the database
    drc        pass  deck: ran 258 rules; markers in build/signoff/talus/drc/violations.txt

The worst setup path is a redirect-target register to a data macro's
address, +1.7 ps at SS; the worst hold path is a refill holding register to
a data macro's write data, +1.2 ps at FF, where run 14 missed by 7.2 ps.

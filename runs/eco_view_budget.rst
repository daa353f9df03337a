The ECO layout's hand-off constraints
=====================================

Cause
-----

The ECO layout is signed off with the first ECO's capture and descriptor
budget of 6.85 ns, but its hand-off SDC, ``psr_engine_func.sdc`` in the views
of the ECO layout, carried the base budget of 5.8 ns. The four-slice block's
settings set the budget to 5.8 ns for every recipe, and the views recipe of
the ECO layout passed no budget of its own, so the functional constraints
that it read and wrote took 5.8 ns. Only the ECO runs themselves and the ECO
timing step passed 6.85 ns. The clock check of the ECO database
(``make eco-checks``) also read the constraints at 5.8 ns. Its figures do not
depend on port delays, but it now reads them at 6.85 ns as well.

No check saw it, because the sign-off compared only the rebuilt LEF and
Liberty views with the committed ones, and the hand-off SDC was neither
committed nor compared.

Fix
---

The views recipe now takes the budget of each layout as an argument: 5.8 ns
for the base, 6.85 ns for the ECO layout and the two-slice block. The layout
is unchanged, and nothing else in the flow reads the budget from the views.

The SDC of each mode is now committed with the LEF and Liberty views of each
layout (``make commit-views``), under the same generated-file header, and the
sign-off's ``rebuilt`` check compares it with the one just written, so a
changed budget in a hand-off SDC now fails sign-off. With the SDC of
``views22-before`` put in place of the built one, ``signoff run
signoff/psr_engine_eco.toml --only rebuilt`` fails:

.. code-block:: text

   FAIL  rebuilt      5 of 6 items passed, 1 s
           fail views/eco/psr_engine_func.sdc: differs from build/psr_engine/views/eco/psr_engine_func.sdc

With the SDC of ``views22`` it passes 6 of 6, as does the base's.

Runs
----

``build22`` rebuilt the four-slice base and both ECOs from ``a6f7c92`` in a
fresh build folder on 8 threads. The views of the ECO layout were written
once by the previous recipe (``views22-before``) and once by the new one
(``views22``). The first lines that differ in the functional SDC:

.. code-block:: text

   views22-before:
   set_input_delay 5.8000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_scanout.g_pack[1].low[11]$_DFF_P_/CLK}] [get_ports {cap_data[0]}]
   set_output_delay 5.8000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_scanout.g_pack[1].low[11]$_DFF_P_/CLK}] [get_ports {cap_ready}]
   views22:
   set_input_delay 6.8500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_scanout.g_pack[1].low[11]$_DFF_P_/CLK}] [get_ports {cap_data[0]}]
   set_output_delay 6.8500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_scanout.g_pack[1].low[11]$_DFF_P_/CLK}] [get_ports {cap_ready}]

.. list-table::
   :header-rows: 1

   * - View of the ECO layout
     - ``views22-before``
     - ``views22``
   * - ``psr_engine_func.sdc``, ``-max`` input delay on ``cap_valid``,
       ``cap_data[35:0]``, ``cap_vsync``, ``cap_psr``, ``dsc_valid``,
       ``dsc_data[63:0]`` (104 ports)
     - 5.8 ns
     - 6.85 ns
   * - ``psr_engine_func.sdc``, ``-max`` output delay on ``cap_ready`` and
       ``dsc_ready``
     - 5.8 ns
     - 6.85 ns
   * - Every other line of ``psr_engine_func.sdc``, and ``psr_engine_shift.sdc``
     - equal
     - equal
   * - ``psr_engine.lef``, ``psr_engine_slow.lib``, ``psr_engine_typ.lib``,
       ``psr_engine_fast.lib``
     - equal to the committed views
     - equal to the committed views, byte for byte

The timing models do not depend on the port delays, so the committed LEF and
Liberty views of the ECO layout stand. The base layout's views, written at
5.8 ns, are also equal to the committed ones.

The rebuilt layouts are those of ``build21``: the own checks of the base and
of the ECO database (``make checks``, ``make eco-checks``) give the same
figures, among them utilization 63.0%, ``clk_core`` insertion 2.490 ns and
skew 0.545 ns at the slow corner, and clock-path slew 0.175 ns.

Both layouts were then signed off again with the views of ``views22`` in
place (``make signoff-both``, 7 cores each, 40 minutes): ``full22`` and
``eco22`` end ``SIGNOFF PASS``, with every figure equal to the record of
``full21`` and ``eco21`` (the ``record`` check, 19 of 19).

.. code-block:: text

   eco22:
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        30 of 30 items passed, 345 s
   PASS  frozen       7 of 7 items passed, 528 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psr_engine_eco: 32 passed; not applicable: levels, faults
   full22:
   SIGNOFF PASS psr_engine: 31 passed; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full22``
     - ``eco22``
   * - Setup slack, slow corner, ``func``
     - +0.417 ns
     - +0.417 ns
   * - Setup slack, typical corner, ``func`` (capture ports bind in the ECO layout)
     - +3.018 ns
     - +1.968 ns
   * - Hold slack, fast corner
     - +0.129 ns
     - +0.129 ns
   * - Power on the workload (estimate)
     - 25.34 mW
     - 25.34 mW
   * - Static IR drop (estimate)
     - 0.33%
     - 0.33%

The two-slice block's views were not written again: its budget of 6.85 ns
comes from its own settings and was right before the change (``make -n``
shows 6.85 ns on its views recipe).

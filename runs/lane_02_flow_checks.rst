Lane 02: the global placement checks on bad inputs
==================================================

The global placement stage is the CI point of the layout. It must stop on a
constraint that names nothing, an unconstrained endpoint, an illegal macro
and an open supply pin. Each check was run once on a bad input made from the
first lane floorplan, and each failed as intended. The good inputs pass all
four (``check constraints: clean``, ``check macros: clean``,
``check supplies: clean``).

.. list-table::
   :header-rows: 1

   * - bad input
     - what the stage printed
   * - a ``set_false_path`` on a pin that does not exist, added to the mode A
       constraints
     - ``ERROR: constraint matches nothing: get_pins u_window.no_such_register/CLK``
       and the stage stopped before placement
   * - ``est_data*`` left out of the output budgets
     - ``There are 32 output ports missing set_output_delay`` and
       ``There are 32 unconstrained endpoints`` in each mode,
       ``check constraints: 198 faults``
   * - one cell's ``VDD`` pin taken off its net
     - ``_08326_/VDD: supply pin not on a POWER net``
   * - two SRAM macros, one fixed and one only placed, overlapping each other
       outside the core
     - ``probe_one: outside the core``, ``probe_two: not fixed (PLACED)``,
       ``probe_two: overlaps probe_one``

The supply grid's own trace (``check_power_grid``) did not see the open pin,
because the grid itself was whole. The per-pin check in the flow is what
caught it.

The constraint check runs the timer's ``check_setup`` in every mode. Its
report of inputs without an input delay is held to a list in the settings
(``inputs_without_delay``), which names only ``rst_n``: the raw reset is
bounded by a ``set_max_delay`` alone, as the sign-off command also accepts
(``timed by set_max_delay alone, with no port budget: rst_n``).

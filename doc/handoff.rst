Sardonyx-ROB hand-off note
==========================

Sardonyx-ROB is handed over as the routed ``rob_top`` with its four
``rob_slice`` instances, built by ``make handoff`` into ``build/handoff/``.
The views, the H-tree script and the slice port budgets are listed in the
Sardonyx-ROB integration notes, section Views.

The figures below come from top run 14 on the slice of run 11, recorded under
``runs/``. They are measured over the flat design, with every slice's
parasitics read in its placed position, at SS (0.63 V, 100 C) and FF.

Clock
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - Arrival spread among the five H-tree taps
     - 10 ps
     - 2.9 ps
     - 2.9 ps
   * - Skew over every register and macro clock pin of ``core_clk``
     - 100 ps
     - 70.1 ps
     - 44.1 ps
   * - Insertion delay of ``core_clk``
     - 600 ps
     - 486.5 ps
     - 306.6 ps
   * - Skew and insertion delay of ``cfg_clk``
     - 100 ps and 600 ps
     - 1.3 ps and 74.9 ps
     - 1.2 ps and 45.7 ps

The chip drives ``core_clk`` early by the insertion delay above, so that the
block's port registers see the clock together with the chip's own.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Share of cell area (limit under 10%)
   * - ``rob_top``, its own cells
     - 8.53%
   * - ``rob_slice``, each
     - 1.18% (slice run 11)
   * - Whole design
     - 3.20%

Static IR drop
--------------

Every IR figure is an **estimate**. The SRAM models are abstracts with no
internal grid, and their power is the planned full-rate figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3% limit
     - Worst drop
   * - ``rob_slice``
     - 1.0%
     - 0.34% (slice run 10)
   * - ``rob_top``
     - 2.0%
     - not yet measured on this layout

Status
------

The design is not signed off. The open items and their figures stand in the
README's status table and in ``signoff/pending``.

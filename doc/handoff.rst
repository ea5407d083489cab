Sardonyx-ROB hand-off note
==========================

Sardonyx-ROB is handed over as the routed ``rob_top`` with its four
``rob_slice`` instances, built by ``make handoff`` into ``build/handoff/``.
The views, the H-tree script and the slice port budgets are listed in the
Sardonyx-ROB integration notes, section Views.

The figures below come from the second full ``make signoff`` run, top run 17 on
slice run 13, recorded under ``runs/``. Clock figures are measured over the flat
design, with every slice's parasitics read in its placed position, at SS (0.63 V,
100 C) and FF.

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
     - 7.1 ps
     - 5.3 ps
   * - Skew over every register and macro clock pin of ``core_clk``
     - 100 ps
     - 95.4 ps
     - 60.3 ps
   * - Insertion delay of ``core_clk``
     - 600 ps
     - 484.3 ps
     - 309.9 ps
   * - Skew and insertion delay of ``cfg_clk``
     - 100 ps and 600 ps
     - 1.5 ps and 79.0 ps
     - 1.6 ps and 49.1 ps

The chip drives ``core_clk`` early by the insertion delay above, so that the
block's port registers see the clock together with the chip's own.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Share of cell area (limit under 10%)
   * - ``rob_top``, its own cells
     - 7.21%
   * - ``rob_slice``, each
     - 1.29%
   * - Whole design
     - 4.56%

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
     - 0.33% (2.3 mV)
   * - ``rob_top``, slices included
     - 2.0%
     - 1.64% on VDD (11.5 mV), 1.31% on VSS

Status
------

The sign-off command passed at both levels in this run. Flat timing found one
slice boundary bus over its budget, ``scan_in`` of ``u_slice0`` at 761.0 ps
against 750, which stands in ``signoff/pending``, so the design is not yet
signed off in full.

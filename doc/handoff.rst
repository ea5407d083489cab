Sardonyx-ROB hand-off note
==========================

Sardonyx-ROB is handed over as the routed ``rob_top`` of release 1.5 with its
four ``rob_slice`` instances, both laid out at 909 ps (1.1 GHz). The top keeps
release 1.3's abstract: outline, pins, layers and positions are unchanged.
Release 1.5 changes the rules of binds, so the descriptor engine no longer
requests translations, and the host answers the block's own requests (the
Sardonyx-ROB interface specification, section Normal operation). ``make handoff``, which ``make signoff`` runs, gathers the views into
``build/handoff/``. The views, the H-tree script and the slice port budgets are
listed in the Sardonyx-ROB integration notes.

The figures below are written by the full ``make signoff`` run that built this
hand-off, and the README names that run and its commit. Clock and boundary
figures are measured over the flat design, with every slice's parasitics read
in its placed position, at SS (0.63 V, 100 C) and FF (0.77 V, 0 C). Every IR
figure is an estimate, because the SRAM models are abstracts with no internal
grid and their power is the planned full-rate figure.

.. include:: handoff_figures.rst

What the chip provides
----------------------

- ``core_clk`` at 1.1 GHz (909 ps) or slower, arriving at the block's pin earlier than at the
  chip's own registers by the block's ``core_clk`` insertion delay above, so
  that the port registers see the clock with the chip's. ``cfg_clk`` at
  200 MHz likewise, by its own insertion delay.
- Resets that may be asserted at any time, with their own clock running,
  since each takes effect at a rising edge of that clock (the Sardonyx-ROB
  interface specification, section Resets). ``cfg_rst_n`` is low at a rising
  edge of ``cfg_clk`` before ``core_rst_n`` is first released. After
  ``core_rst_n`` rises, ``req_ready``, ``inv_ready``, ``iss_open`` and
  ``rrq_open`` rise at the fifth rising edge of ``core_clk``. After
  ``cfg_rst_n`` rises, ``csr_req`` is first sampled at the third rising edge
  of ``cfg_clk``.
- Issue and re-request credits only from the cycle in which ``iss_open`` or
  ``rrq_open`` is high, and completions only once ``iss_open`` has risen. A
  credit returned earlier is lost.
- A host that answers every ``rrq_valid`` beat with one completion and drops
  every beat sent before a core reset, and a descriptor engine that sends no
  translation requests of its own (the Sardonyx-ROB interface specification,
  sections Normal operation and Resets).
- ``VDD`` and ``VSS`` on every M9 strap of the block. The block's own grid
  runs on M8 and M9 over the whole die, and the chip's bumps or grid connect
  from above. The drop in the chip's grid comes on top of the figures above.
- For scan, ``scan_en`` high, both clock pins on the 100 MHz shift clock and
  both resets released.

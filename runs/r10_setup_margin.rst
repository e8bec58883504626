Setup margin on the combiner's alignment search
===============================================

With rst_n constrained as an asynchronous input (record ``r08_reset_constraints.rst``), the worst
setup item of signoff-full5 is a register path, at +0.146 ns. From its
``timing/func/slow_1p08V_125C/setup.rpt`` (times in ns):

.. code-block:: text

   Startpoint: u_core.u_mbist.bist_active_reg (clocked by core_clk)
   Endpoint: u_core.u_combiner.u_align.base_q[7]_reg
        3.4042 ^ u_core.u_mbist.bist_active_reg/CLK   (gated controller clock, 0.4 ns late)
        3.7597 v u_core.u_mbist.bist_active_reg/Q
        4.6761 v wire4435/X                          (four buffers across the SRAM channel)
        4.9803 ^ u_core.u_combiner._18_/Y
        ...     19 gates of the search request, pick, count multiplexer and subtractor
        9.5701 v u_core.u_combiner.u_align.base_q[7]_reg/D
        9.7160   data required time
        0.1459   slack (MET)

Causes
------

The path had three parts, each found in the report:

- ``bist_active`` is launched by the BIST controller on its gated clock, whose tree arrives about
  0.4 ns after the combiner's registers, and it reaches the combiner through 0.9 ns of buffering
  from the controller below row B.
- The combiner gates its search requests with it, and the alignment search then picks a requester,
  multiplexes its symbol count and subtracts it from the reference's count, all in the cycle in
  which the search starts.
- Trial-2 showed that removing the first part alone leaves the same search logic at +0.04 ns from
  ``u_combiner.reference[1]_reg``, because the subtractor is the deepest part.

Fix
---

- Commit 1fa1c4a: the combiner keeps its own copy of the BIST flag, a register on its own clock
  that loads the synchronized bist_en. The controller's ``bist_active`` loads the same value at the
  same edge (it is set by the enable's rising edge and cleared by its falling edge), so both are
  equal in every cycle, and an assertion in ``simrx_core`` (``a_bist_flag_copy``) checks it in
  every bench run. The combiner's function is unchanged, and the bench passes unchanged.
- Commit 5253cec: the alignment search captures the two symbol counts at its start and subtracts
  them one cycle later into ``base_q``, which is read only in the last of its 34 steps. The result
  is the same 9-bit difference, and the combiner unit bench and the top-level bench pass.

Trial-2 also showed an ECO fault on this block: ``repair_design`` split a 10-load net of the
combiner on the extracted database and left its old driver, a ``sg13g2_buf_1``, on one load 230 um
away. Timed by wire-load model, that looked harmless, and once routed it drove 301 fF at 1.48 ns of
delay. The ECO's setup slack fell to -0.550 ns after extraction (exclude and tag registers of the
release engine). ``size_new_buffers`` now sizes the old drivers of the nets that a repair changed,
not only the new buffers (commit 67ff4c5). In trial-3 it sized 15 buffers on 23 changed nets, and
the ECO ended at +0.159 ns.

Result
------

.. list-table:: Setup at the slow corner, functional mode (ns)
   :header-rows: 1

   * - Figure
     - signoff-full5 (5ae8022)
     - trial-2 ECO (e294c19)
     - trial-3 ECO (5253cec)
     - flow-5 sign-off (c1493de)
   * - worst setup item
     - +0.059 (rst_n)
     - -0.550 (buf_1 left on a split net)
     - +0.159
     - +0.112 (register path, ``release_tag[5]`` into ``weight_sum[6]``)
   * - worst register path
     - +0.146 (bist_active into base_q)
     - +0.040 (reference into base_q)
     - +0.159 (loop engine ``s2_difference_i[11]`` and NCO cosine of front end 2)
     - +0.112; then +0.136 (``config_loaded`` into the search's ``reference_q[3]``)
   * - alignment search into base_q
     - +0.146
     - +0.040
     - +3.411 (now from ``window_count_q``)
     - not among the setup endpoints that sign-off lists (trial-3: +3.411)

The trial figures are the flow's own, both corners in one session, with sign-off's capacitance
scaling. flow-5's are the sign-off command's.

The top's rtl check
===================

Run T4's whole sign-off left the top's ``rtl`` check with 1,695 registers unmatched and 184 whose next states differ
from the RTL, among them the configuration registers and their core copies, the result collector, the lanes' reset
and wake inputs and ``s_grid_tready``. The lane, synthesized by the same script, passed.

Cause
-----

Flattening was not the cause. The check's RTL side uses the same top-level net names, and many registers named after
top-level nets were matched (``lane_frame_data``, ``frame_data``, ``grid_write_data``, ``m_result_tdata``). T4's
synthesis log shows Yosys extracting three state machines and recoding them to one-hot:

- ``u_sample_scheduler.edge_bits``, 3 bits to 6,
- ``u_sample_scheduler.start_tag``, 4 bits to 16,
- ``u_config_registers.write_state``, 3 bits to 5.

The new bits kept the RTL names, so the check paired ``start_tag[0..3]`` and ``edge_bits[1..2]`` with RTL bits of a
different meaning, and reported ``start_tag[4..15]`` and ``write_state[0..4]`` as only in the netlist. Every register
that reads a recoded state then failed, the configuration registers through their write strobe
(``write_state == WRITE_WAIT``) and their copies after them. The lane has no state machine.

Fix
---

``flow/synth.tcl`` runs ``synth`` with ``-nofsm``, so state registers keep the RTL's encoding. The lane's synthesized
netlist is unchanged, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T4's netlists
     - Top synthesized with ``-nofsm``
   * - rtl check
     - FAIL: 1,695 unmatched, 184 differing, 14 macro inputs, ``s_grid_tready``
     - PASS, 7 of 7 items: 6,280 of 6,305 next states proved, 25 (``angle_travel``, ``joint_fraction``) on random
       runs with no difference
   * - Check time alone
     - 473 s on the final netlist, 358 s on the synthesized one
     - 358 s
   * - Registers
     - 6,271
     - 6,252
   * - Cells, all and logic
     - 52,020 and 47,074
     - 51,046 and 46,189
   * - gatesim on the synthesized netlist
     - pass
     - pass, 22 of 22 items

The check was run with ``--only rtl`` on a copy of the configuration that points at the synthesized netlist.

What was not done
-----------------

- The old and new synthesized netlists were not proved equivalent to each other. Sign-off's ``equiv`` with the old
  netlist as the reference proves every output, clock, reset and macro input and 4,934 of 6,245 registers, and leaves
  the 1,311 downstream of the recoded states undecided. That the logic did not change rests on the new netlist
  matching the RTL and on both passing the testbench at gate level.
- The new netlist was not placed or timed. The binary state encodings may change a few decode paths.
- The rtl check on a routed top with this synthesis is still to come, so the pending row stays.

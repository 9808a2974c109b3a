Layout of the RTL of 82b62ba
============================

The RTL changed at 82b62ba (runs/reset_crossing.rst), so the block was laid out again from synthesis with the flow as it stood (flow scripts unchanged since e045a5c, ECO rounds of 6193677).
Every stage ran in the project's checkout on 2026-12-26 from an empty build folder, on a machine other than the one of the earlier records, at the thread counts pinned in the Makefile (``make build/flow/place.odb``, then ``make build/flow/final.gds``).
No flow setting was changed for this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - result
   * - synthesis
     - 07:58:40
     - 2 minutes
   * - global placement
     - 08:12:06
     - 13.1 minutes; timing-driven iteration 1 inserted 15,515 buffers in 2,601 nets; 1,448 iterations, 1,037 in routability mode
   * - detailed placement
     - 08:15:09
     - ideal clocks, 7.58 ns: -0.024 ns at 4 endpoints (``u_slots.entry_free``, ``u_resolver.bank_read_address``)
   * - clock tree
     - 08:31:13
     - 697 balance pads, 17 ``axil_clk`` root delays; setup -0.098 ns, hold +0.037 ns (fast); sinks 2.432 to 2.658 ns (placement estimate)
   * - global-route repair, global route
     - 08:38:37
     - 0 overflow on every layer (37.8% of the resources used); setup -0.800 ns, hold -0.028 ns (fast), 5 slew pins
   * - detailed route
     - 09:14:40
     - 0 violations after 33 minutes
   * - antenna repair
     - 09:33:49
     - 0 net and 0 pin violations (1,136 s)
   * - post-route repair
     - 10:28
     - see below
   * - final pass, GDS
     - 10:39
     - see below

The worst paths at the global route were the class gates and entries of ``u_resolver.g_queue[1].g_class[2]`` (-0.800 ns at ``g_entry[2].u_gate``), the same structure that led run E's list (-0.683 ns there).

Post-route repair
-----------------

The stage's own lines, flow extraction:

.. code-block:: text

   route: slow setup  WNS  -0.595 ns  TNS  -30.005 ns    127 failing endpoints      (run E: -0.673 ns)
   route: slow slew 641 pins, capacitance 4 pins over the limit
   route: fast hold   WNS  -0.005 ns  failing: hold 1 (-0.005)
   clock trim: 0 pads removed, 0 kept for setup, 1 axil_clk root delays removed; core_clk 2.242 to 2.653 ns (mean 2.418),
               axil_clk 2.539 to 2.566 ns (mean 2.549), slow, estimated
   post_route: 138 nets break the slew or capacitance limit, 138 buffered at their drivers
   post_route: 1394 instances changed, 1561 nets lose their wires
   post_route: 3079 nets on SRAM pins and ports lose their wires
   post_route_first: fast hold   WNS   0.029 ns  failing: none
   post_route: slow setup  WNS  -0.007 ns  TNS   -0.007 ns      1 failing endpoints      (run E: -0.105 ns, 5)
   post_route: slow slew 3 pins, capacitance 0 pins over the limit
   post_route: fast hold   WNS   0.051 ns  failing: none
   post_route_7.27: slow setup  WNS  -0.308 ns  TNS  -14.712 ns    130 failing endpoints (run E: -0.405 ns, 149)

The one failing endpoint at 7.58 ns is the step gate of ``u_slots.g_slot[2]`` (-0.007 ns).
At 7.27 ns the worst are the step gates of ``g_slot[2]``, ``[6]`` and ``[10]``, the class gates of ``u_resolver.g_queue[1].g_class[2]`` and ``g_queue[1].write_count``.

Final pass
----------

flow/final_pass.tcl on the post-route database, twelve threads:

.. code-block:: text

   final_pass: 51 pins within 2.0% of a slew or capacitance limit or over it, on 12 nets; 4 pin checks over a limit
   final_pass: 12 strong buffers at drivers, 0 repeaters
   capture skew: 5 cells end paths with less than 0.03 ns of setup slack, 5 buffers kept, 0 taken out
   final_pass: slow setup  WNS   0.034 ns  TNS    0.000 ns      0 failing endpoints
   final_pass: slow slew 0 pins, capacitance 0 pins over the limit
   final_pass: fast hold   WNS   0.050 ns  failing: none
   final_pass_7.27: slow setup  WNS  -0.267 ns  TNS  -12.642 ns    125 failing endpoints

The capture-clock buffers went in front of the step gates of ``g_slot[2]``, ``[6]`` and ``[10]`` and the class gates of ``g_queue[1].g_class[2].g_entry[2]`` and ``[0]``.
At 7.27 ns, where the ECO rounds start, the worst are the class gates and entries of ``g_queue[1].g_class[2]``, ``g_queue[1].write_count`` and the offer gate of ``g_generator[1]`` (-0.257 to -0.267 ns).

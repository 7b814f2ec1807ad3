r31: clock nets on M6 and M7
============================

r31 took r30c's placement (``4_placed.odb``, the flow of ``359fbed``) through the tree stage and the
global route of commit ``a62a503``, on 8 threads. Its one change from r30c: clock nets are routed on
M6 and M7 alone and estimated on M6 (``flow/erc_top/routing.tcl`` and ``backend.tcl``). The reason
is in ``r30.rst``: the global router had detoured clock nets through the crowded M4 of the south
strip, and r30c's ``clk`` mean moved by 178 ps from the tree stage to the global route.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS)
     - r30c
     - r31
   * - ``clk`` mean at the tree stage
     - 1,078.8 ps
     - 1,021.4 ps
   * - ``ctrl_clk`` mean at the tree stage
     - 1,075.1 ps
     - 1,011.8 ps
   * - Tree stage, before and after its repair
     - -179.2 ps, +2.4 ps
     - -175.4 ps, +0.1 ps
   * - Global route before its repairs
     - -146.5 ps, TNS -2,072.8 ps
     - -182.3 ps, TNS -10,248.4 ps
   * - Overflow before the repairs
     - 654
     - 714
   * - Hold endpoints at global route (FF)
     - 1,171 (worst -142.9 ps)
     - 873 (worst -135.1 ps)

The worst path at global route runs inside the read manager, from
``g_queue[2].u_queue/read_pointer`` into ``m_axi_araddr[40]``: its launch clock reads 1,276.2 ps and
its capture clock 1,047.6 ps plus 106.9 ps of common-path credit, so the two registers of one region,
balanced at the tree stage, lie 122 ps apart on the global router's wires. The data path also holds
two 165 ps wires after the arbiter's grant buffers (fanouts 29 and 50).

The run was stopped during the global route's hold repair, which had taken over an hour and was
working from the same estimates. So the clock layers alone did not bring the global route's clock
estimate nearer the tree stage's. Neither estimate has been set against extracted wires on M6 and
M7, since r31 was not routed.

Clock wires in r27, estimated and extracted
-------------------------------------------

Every clock net of r27 was read at SS, in scratch timing sessions that are not part of the flow, on the tree stage's database (placement estimates, M5) and on
the final database with its extracted wires. The sums of the mean driver-to-load wire delay, by kind
of net:

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Nets
     - Count
     - Wire, estimated
     - Wire, extracted
     - Cells, est. / ext.
   * - Trunk steps (``slice_trunk_*``)
     - 88
     - 403.7 ps
     - 644.7 ps
     - 2,173.1 / 2,133.8 ps
   * - Runs down the channels (south roots)
     - 136
     - 428.1 ps
     - 723.5 ps
     - 3,244.1 / 3,377.2 ps
   * - Leaf nets
     - 506
     - 590.6 ps
     - 1,012.8 ps
     - 15,145.8 / 15,441.6 ps
   * - Others (gates, region roots)
     - 515
     - 634.6 ps
     - 827.4 ps
     - 12,364.5 / 12,503.3 ps

Cell delays agree within 3%, while wire delays come out 1.3 to 1.7 times the estimate, and the
long single-load runs 2.5 to 4.5 times (``clk_gates_south_u_slice4_net`` 11.6 against 41.9 ps,
``clk_ungated_south_u_slice4_net`` 8.5 against 38.5 ps). One trunk step, ``slice_trunk_main_8_net``
(60 um), extracts to 1,535 ohm and 14.97 fF against the M5 estimate's 1,158 ohm and 10.3 fF, and reads
15.4 ps of wire against 5.6 ps. Where the arrivals moved most by column (``r30.rst``) was not traced
to particular nets.

The routed lengths in r27's final DEF explain part of it. The 60 um trunk steps
``slice_trunk_main_8_net`` and ``slice_trunk_1_2_net`` carry 68.0 and 67.8 um of wire, 56 to 57 um of
it on M4. The channel runs carry 125.5 to 162.2 um each on M4 to M7
(``clk_gates_south_u_slice4_net``: 65.7 um on M4, 34.1 on M5, 22.8 on M6, 2.4 on M7), with a via stack
at every change of layer. Longer wire, coupling to neighbours and the vias together make up the
difference.

The tree is therefore balanced on wire delays 1.3 to 4.5 times smaller than the extracted ones. The next attempt calibrates the clock wires' resistance and capacitance per micron from
extraction and balances the tree on them, and judges the result on extracted wires rather than at
global route.

======================================
r03: first placement of the top level
======================================

The first top placement ran at 8 lanes on the slice views of a placed slice. It missed by 24.9 ps at
``lk0_ready`` and ``lk1_ready``:

.. code-block:: text

   u_reset_sync/stage2_n$_DFF_P_/QN (DFFHQNx1)      46.1
   u_reset_sync/_4_/Y (NOR2x1)         slew 2115.6   59.0
   u_reset_sync/_5_/Y (AO21x2)                      357.0
   place10314/Y (BUFx2)                             455.3
   u_lookup_port0/u_skid/_447_/Y (AND2x2)           648.0
   lk0_ready (out)                                  695.9
   output external delay                           -470.0
   slack (VIOLATED)                                 -24.9

The synchronized reset gates every handshake output, and its net left the synchronizer's
``test_mode`` mux unbuffered. The miss was within the 5% allowed at placement. In r05 the same
path met, with no RTL change for it; the flow scripts were still changing between the two runs, so
the cause of the difference was not isolated.
Replicating the synchronizer's output register per interface remains the RTL fix if the path comes
back after the clock tree.

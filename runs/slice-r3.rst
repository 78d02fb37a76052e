slice-r3: scan chains reordered by leaf clock net after the tree; global route with M2 kept free
================================================================================================

The run took the placed database of the clean-clone run of ``a4db322`` (``make signoff``, stopped at detailed
routing; synthesis, floorplan and placement keys equal to those of ``482839a``) through the clock-tree and global-route
stages of ``482839a``, on four threads for the tree and eight for global routing, in a build folder of its own.

Why the hold repair of the clean-clone run took 12,191 buffers
--------------------------------------------------------------

A session of its own on that run's tree (placement parasitics, FF) classified the 13,704 pins that the hold buffers
drive: 7,607 scan inputs, 3,346 data inputs, 2,471 gate inputs and 280 SRAM write-data pins. The worst endpoints were scan inputs
where the chain passes from a flop behind a clock gate to an ungated one::

     206.0 ^ u_decoder.g_beat[3].beat_q[174]$_DFF_P_/CLK      gated (beat_clk), three levels below its gate
     249.3 v u_buffer.held_data[171]$_DFF_P_/SI               after one hold buffer
     291.0 ^ u_buffer.held_data[171]$_DFF_P_/CLK              ungated (clk_regs), behind four delay buffers
     -56.6   slack (VIOLATED)

Arrivals by branch at SS from the slice's own pin (same session): ungated registers 313.9 to 465.1 ps (mean 411.8),
registers behind clock gates 372.4 to 432.7 ps (mean 405.2). The means agree; the spread inside each tree is what the
chains crossed. ``-delay_buffer_derate 0`` changed nothing: the tree builder's gate-latency balancing inserted the same
24 delay buffers (``CTS-0036``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Scan reorder after the tree
     - four chains of 4,469 to 4,470 flops on 190 to 332 leaf nets each, 1,076 hops between leaves in all
   * - Hold repair after the tree
     - 5,219 buffers (+2.0% area), hold at FF +6.0 ps after one round; setup met after repair
   * - Global route (M2 0.60, M3 0.30, M4 0.30, M5 and M6 0.15)
     - no overflow in 5 min 29 s; M2 at 56.6%, M3 39.4%, M4 57.5%, M5 16.1%, M6 49.2% of their adjusted capacity
       (against M2 45.9% and M5 10.6% of the stock capacity in run ``slice-r2``); 1,132,684 um of wire
   * - Timing at global route (global-route parasitics)
     - setup WNS -140.3 ps at SS, TNS -40.1 ns; hold WNS -33.8 ps

The worst path at global route leaves a flop whose output drives 36.6 fF at a slew of 464 ps::

     466.3 ^ u_decoder.filled[2]$_SDFFE_PP0P_/CLK
     715.2 ^ u_decoder.filled[2]$_SDFFE_PP0P_/QN   (SDFHx1, 36.6 fF, slew 463.9 ps)
    1412.8 v u_decoder.parse_state[2]$_SDFFE_PN0P_/D
    -140.3   slack (VIOLATED)

The reorder had ordered leaf groups by their mean place in the old chain. A group whose flops lay in both halves of
a chain's band was then walked in one piece, and scan hops of 100 um or more on functional outputs rose from 8 after
placement to 181 (hops of 50 to 100 um from 69 to 113), with no repair of slew and load after them. Run
``slice-r4`` walks the groups greedily from the scan input, nearest flop first (a session on this run's tree gave 2
hops of 100 um or more and 20 of 50 to 100 um), and runs ``repair_design`` after the reorder. This run was not
routed.

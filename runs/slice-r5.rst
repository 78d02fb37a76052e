slice-r5: the slice routed again, with the corrected scan reorder
================================================================

The run took commit ``39d5e6f`` (flow of ``53de253``: the scan reorder reconnects only the port's own path and checks
every functional load) from synthesis to the final database in an empty build folder, on eight threads up to global
routing and ten for detailed routing, alone on the machine. The ECO stage ran with the ``eco.tcl`` of that commit on
twelve threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis to global routing
     - 25 minutes in all (synthesis 1 min 41 s, global placement 4 min 24 s, clock tree 3 min 38 s, global route
       6 min 4 s)
   * - Scan reorder after the tree
     - four chains of 4,469 to 4,470 flops on 190 to 332 leaf nets; 13 idle buffers removed; the functional-load
       check passed; repair after it: 30 buffers on 10 nets
   * - Hold repair after the tree
     - 5,829 buffers (placement parasitics), as in ``slice-r4``
   * - Global route
     - no overflow; M2 54.5%, M3 37.2%, M4 53.5% of the adjusted capacity; 1,052,195 um; setup WNS -60.6 ps at SS
       with global-route parasitics
   * - Detailed route
     - 28,327 violations after the first pass, then 3,952, 2,630, 99, 7, 5, 5 and 0; 1 h 0 min 30 s on ten threads,
       peak 36.9 GB; 870,837 um of wire, 1,022,437 vias
   * - Final (base variant), extracted
     - setup WNS -51.4 ps, hold WNS -35.3 ps (read by ``eco.tcl`` before its repair)
   * - ECO
     - hold repair inserted 5 buffers; the ECO's detailed routing left 12,294 violations after its first pass and
       1,230 after its second, and stopped in its third with ``DRT-1231`` (pin ``SE`` of
       ``u_buffer.g_tag[32].stored[8]`` has no access point). No ECO variant exists

Worst setup path at global route (``-60.6 ps``): ``u_encoder.pack_length[0]`` to ``u_allocator.index_after[26]``. Its
launch clock reaches the flop through the encoder's clock gate at 455.3 ps, its capture clock reaches the allocator's
ungated flop at 372.0 ps (early), so 83 ps of the miss is clock: the tree builder splits the clock at the port into a
tree for the clock gates and a tree for the ungated registers (``clkbuf_regs_0_clk`` behind four delay buffers), the
two share no buffer, and the path gets no reconvergence credit for the on-chip-variation derates (0.95 and 1.05) over
its whole clock path. The port itself adds 118.4 ps late and 84.2 ps early, because the SDC drives every input, the
clock included, from a ``BUFx2`` (229 ps slew into the root buffer). The latency spread at global route, late, SS:
ungated registers 420 to 527 ps, gated 400 to 489 ps.

Trial ``slice-x1`` tried the two causes in one run (see its record); the tree change made the skew worse.

Sign-off on the routed database
-------------------------------

``signoff run signoff/rlog_slice.toml -D flow=build -D variant=base -j 12 --record`` on the final database of the
base variant, both modes, 22 min 19 s. Lock, design, bench, coverage, mutants, placement, size, structure, grid,
macros, crossings, parasitics, corners, LVS, gatesim, equiv, power, DRC, routing, exceptions, constrained and sdc pass
(gatesim and equiv reported FAIL only because their open items still stood; those items were taken out). The misses:

* slack: setup -51.4 ps at SS (``u_compactor.stage_position[1]`` to ``u_staging.entry_word[0][237]``, 259 of 36,665
  endpoints), hold -35.3 ps at FF (2,608 endpoints), -23.3 ps at TT and -14.4 ps at SS;
* electrical: 86 pins over the 0.32 ns slew limit at SS (worst 0.414 ns), one output at 23.95 fF against 23.04 fF;
* clocks: clock slew 149.7 ps at TT against 60 ps on 53 pins (``u_decoder.delta[425]``), port-register skew 46.5 ps
  at TT and 48.2 ps at FF against 45.45 ps;
* IR drop: 0.56% on VDD and 0.59% on VSS against 0.5%;
* rtl: one output (``sp_wr_credit``), 6,173 of 16,984 registers and 234 of 830 SRAM inputs differ from the RTL over
  random cycles, with 1,116 RTL registers and 1,069 netlist registers left without a partner. The same figures stood
  in ``slice-r4``, so they do not come from the scan-reorder fault; the final netlist is proved equal to the
  synthesized one and the bench passes on both here, and the cause has not been found.

Figures written by ``--record`` to ``runs/signoff.csv``: power 59.996 mW, wire 870,840 um, setup -0.051393 ns, hold
-0.035269 ns.

slice-r9: the slice on the M5 and M6 grid at 2.7 um; its ECO did not route
============================================================================

The slice rebuilt from synthesis on eight threads at commit ``b0f032a`` on a new machine (the build folder of the
earlier runs was gone), with the supply grid of ``doc/floorplan.rst`` (Power and routing): M5 and M6 straps at
2.7 um in place of 5.4 um, M7 unchanged. The RTL is the frozen ``064d016``, and nothing else of the slice's flow
changed since run ``slice-r8``.

.. list-table:: Stages of the base variant (logs under ``build/rlog_slice/logs``)
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan and placement
     - gate and floorplan checks pass at global placement and after placement (utilization 52.6% and 52.7% of the
       core, die 282.96 x 131.76, as before)
   * - Clock tree
     - 90 clock gates with 869 clones, 291 leaf buffers, 6 SRAM leaf buffers; 2,775 hold buffers after the tree
   * - Global routing
     - no overflow; usage M2 59.8%, M3 43.9%, M4 59.0%, M5 18.0%, M6 49.2%; setup repaired from -28.5 to
       +0.3 ps and hold to +6.0 ps with 1,011 hold buffers; 15 min
   * - Detailed routing
     - 36,511, 6,083, 4,756, 224, 17, 0 violations; 64 min 25 s, peak 35.4 GB
   * - Base variant at the ECO's own timing (extracted)
     - setup -59.1 ps at SS, hold -3.6 ps at FF

Detailed routing on the denser grid took 64 minutes where ``slice-r8`` took 49, and its first iteration left
36,511 violations; it still ended clean, so the grid costs router time, not routability.

The ECO (``flow/scripts/eco.tcl`` of commit ``14cf280``) swapped 1,087 cells to SLVT in three rounds (setup to +10.5 ps at its own
timing), added one repair buffer and 128 hold buffers, 129 new or resized cells in all, and removed the wires of
126 nets. Its routing did not end:

* Three incremental attempts each stopped about ten minutes in with ``DRT-1231`` (a pin without an access point),
  each on the scan enable pin of another unchanged register: ``u_link.g_line_slot[4].entry[495]``,
  ``u_link.g_line_slot[3].entry[30]``, ``u_staging.entry_word[726]``. These pins lie on scan enable nets of 36 to 58
  pins driven by placement's buffers (``net15899``, ``net15952``, ``net15738``). Moving the named register cleared
  each stop, and the next attempt met the next register.
* A diagnostic session (the ECO script up to its routing, on the same base database, at commit ``1130d88``) listed
  every net of the 129 changed cells: 90 of those nets reach a scan input (SI), the hold buffers of the shift paths
  between registers, and none reaches a scan enable pin. The three stops were therefore on nets the ECO did not
  touch (``net15899``, ``net15952``, ``net15738``), at registers whose scan input net it did, as the ECO notes of
  ``signoff help closing`` describe. The next step is to remove, ahead of routing, the wires of the scan enable
  nets (and the other signal nets) of every register on a changed net, not to wait for each stop.
* A trial of the router's own pin access ahead of routing (the script of commit ``fc1393a``, withdrawn in
  ``14cf280``) found an access point for every pin of a standard cell (``#stdCellPinNoAp = 0``) and flagged 28 pins of
  unrouted nets that have no preferred access point in the database. None of their cells could be moved (the
  placement step printed nothing, which it does for fixed cells such as the SRAMs), and the same 28 came back in the
  second round; their names were not printed, so that they are macro pins, as the commit message of ``14cf280``
  says, is an inference. The check does not see the stops above.
* After the third stop every signal wire was removed and the whole slice routed again from the global routes. That
  route went 50,383, 20,108, 18,709, 14,130, 13,971, 13,969 and then held 13,968 violations from the 6th to the
  64th iteration (65 min, peak 38.4 GB). The next attempt deleted that report, so the kind of violation was not read;
  the script now keeps each attempt's report. The run was then stopped, since it did not converge and the sign-off
  below needed the machine.

So no ECO variant exists, and neither the slice's views nor the top were built in this run. The sign-off ran on the
base variant, to measure the new grid; it was not recorded, since the base variant is not the frozen slice.

.. list-table:: ``signoff run signoff/rlog_slice.toml -D variant=base -j 8``
   :header-rows: 1

   * - Figure
     - ``slice-r8`` (ECO variant)
     - ``slice-r9`` (base variant)
   * - Setup WNS, SS
     - +12.6 ps
     - -58.5 ps, 144 endpoints (``sp_wr_addr[38]`` to ``u_buffer.compared_match[38]``), no ECO
   * - Hold WNS, FF
     - +5.8 ps
     - -3.6 ps, 8 endpoints (``u_media.in_data[121]`` into the old-line SRAM), no ECO
   * - Pins over the slew limit at SS
     - 0
     - 1 (``u_media.in_data[224]``/D, 0.325 ns against 0.32)
   * - Static IR drop, VDD and VSS
     - 0.588%, 0.759%
     - 0.400% (2.80 mV), 0.31% (2.17 mV); passes
   * - Power (the bench's workload)
     - 60.2 mW
     - 60.5 mW
   * - Clock skew, clock slew at TT, port-register skew
     - 60.3 ps, 48.4 ps, 27.6 ps
     - 73.2 ps, 52.9 ps, 34.2 ps (``clocks`` passes)
   * - Die, utilization
     - 37,283 um2, 54.7%
     - 37,283 um2, 54.7%
   * - DRC, LVS, routing, rtl, equiv, gatesim, mutants
     - pass
     - pass (DRC on 82 of 406 windows; ``rtl`` 7 of 7 in 1,717 s, beside the raw record ECO trial below)

The run ended SIGNOFF FAIL with 25 checks passed: ``slack`` and ``electrical`` on the figures above, ``ir`` only
because the pending row ``rlog_slice:ir`` had nothing left to cover (the row is now taken out), and ``record``,
since the run was made without ``--record`` on a variant that is not the frozen slice (1,727 s on eight threads).

The grid therefore meets the drop limit with room (0.40% against 0.5%, where the trial on the copy of ``slice-r8``
read 0.427% and 0.489%), and the slice routes on it. What the frozen slice lacks is its ECO variant: until the
ECO routes, ``make views-slice`` and every top stage stop at this slice's ECO.

Raw record ECO trials on this slice (``make eco-raw ECO_RAW_ROUTE=0 ECO_RAW_START=.../base/6_final.odb``, four
threads, beside the sign-off, once at commit ``bf251c2`` and once on the script that ``afecd77`` committed): 1,294 cells added and 418 removed
(1.97%). After two repair rounds with placement parasitics the new logic read -1.2 ps and no slew miss; with
global routing's parasitics, on the same placement, -80.0 ps, -22.4 ps of hold and 30 slew misses. The placement
estimate is therefore the gap that left -96.3 ps in run ``slice-eco-raw-r1``. The repair at global routing inside
the ECO's session stopped at once with ``EST-0104`` (inconsistent parasitics state), with incremental routing
opened either before or after it; in a fresh session on the written database, ``repair_design`` ran and cleared
the 30 slew misses (setup there read -113.2 ps with every cell free to change).

A third trial (eight threads, commit of this record) ran that repair as a session of its own,
``flow/eco_raw/grt_repair.tcl`` (``make eco-raw-grt-repair``), with every start cell and every net that no new cell
drives held. Read fresh, global routing's parasitics gave -113.2 ps, +5.7 ps of hold and 30 slew misses, where the
ECO's own session had read -80.0 ps and -22.4 ps, so the figures inside that session are not to be trusted either.
The repair (4 buffers for slew; 10 buffers and 86 resized cells for setup) left -65.1 ps at
``u_decoder.delta[465]``, 644 endpoints before it and 557 after, and 6 slew misses; legalization with the other
cells locked changed nothing. These trials start from the base variant, which misses setup by 58.5 ps on its own
paths, so how much of the -65.1 ps lies in the new logic was not read. The next steps are to start from an ECO
variant that routes, to read the paths, and to join this repair to the routing of ``make eco-raw``.

Not run: the slice's views, the top, ``--record`` and ``--release`` for this slice, the raw record ECO's detailed
routing.

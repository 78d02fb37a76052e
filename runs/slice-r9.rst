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
SIGNOFF_TABLE

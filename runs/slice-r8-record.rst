slice-r8-record: the frozen slice's full sign-off run again, with --record
=========================================================================

``signoff run signoff/rlog_slice.toml -j 3 --record`` at commit ``42f5fa7`` on the ECO variant of run ``slice-r8``
(the same final database as that run), on a machine that also ran the top's ECO router (26 GB, eight threads) and,
later, a flat timing session. Its first start was ended by a memory guard when the top's router grew.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2450 s
         drop/VDD: 0.58757 % at clkbuf_3_5__f_clk; drop/VSS: 0.75857 % at the same buffer
   FAIL  rtl          3 of 6 items passed, 4001 s
         fail outputs: 1 of 731 outputs differ from the RTL: sp_wr_credit
         fail registers: 3767 of 18011 registers' next states differ from the RTL: u_allocator.warmup, ...
         fail macros: 40 of 830 macro inputs differ from the RTL
         note: 84 registers of the RTL have no partner; 37 registers of the final netlist have no partner
   SIGNOFF FAIL rlog_slice (not signed off): 26 passed; failed: rtl; open: ir

Every other check passed with the figures of run ``slice-r8``, and ``runs/signoff.csv`` did not change. The same
``rtl`` check on the same files, run alone right after with ``--only rtl -j 1`` and its own folder, passed 7 of 7
items in 320 s, as it had in run ``slice-r8`` (1,443 s). The RTL, the design list and the final database were
unchanged between the runs (same files, same dates), so the failing result came from the check itself under load,
not from the design. It is recorded here as a weakness of that check: sign-off runs of the slice should run alone
on the machine. No pending row covers it, since a run alone passes.

A ``--release`` run of the same configuration (``-j 3``, folder of its own) was ended by the memory guard after
1,448 s, when the top's ECO router grew beside it; its verdict was not reached. With the IR drop open it could not
pass, since a release run allows nothing open.

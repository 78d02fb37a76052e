slice-r2: the first clock tree and route of the reworked slice
=============================================================

The run took the RTL of commit ``71282e1`` (the spine address selected last, the link's inputs at 200 ps) through
the flow of ``6c9c60a`` in its own build folder, on four threads to the tree and six after it. Its placement had no
timing repair yet (that came in ``4f94748``), and after the tree it repaired setup and hold together. Global routing
was run again without its repair step (``b62038d``), and detailed routing was stopped in its second pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placed, before any timing repair
     - WNS -107.6 ps, TNS -3.1 ns at SS; the worst paths run from the mode register and the buffer's head entry to
       the tag comparators and the link's queue head, and inside the tail allocator
   * - After the tree and repair
     - setup WNS +0.03 ps at SS; hold at FF -49.4 ps (TNS -20.9 ns) after 11,992 hold buffers (+4.6% area)
   * - Global route, first attempt
     - no overflow in 2 min 23 s, then hold repair on 5,251 endpoints at about one a second, stopped
   * - Global route, without repair
     - no overflow
   * - Detailed route
     - 37,919 violations after the first pass, which took 72 minutes on six threads; 11,638 at 80% of the second
       pass, where the run was stopped to free the machine

Hold after the tree is the run's main finding. Its worst endpoints are scan inputs where the chain passes from a
flop behind a clock gate to an ungated one::

     212.55 ^ u_compactor.low_shifted[2513]$_DFF_P_/CLK   gated branch (quad_clk)
     256.44 v u_packer.beat_data[1][180]$_DFFE_PP_/SI      after one hold buffer
     287.84 ^ u_packer.beat_data[1][180]$_DFFE_PP_/CLK    ungated, behind five delay buffers at the root
     -49.08   slack (VIOLATED)

Two further repairs were tried on the tree's database, in a session of their own with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Hold repair after the flow's
     - Hold buffers added
     - Hold WNS at FF
     - Setup WNS at SS
   * - ``-allow_setup_violations``
     - 4,783
     - +6.0 ps
     - -33.3 ps
   * - ``-max_buffer_percent 40``
     - 64
     - +4.1 ps
     - -3.5 ps

The flow now repairs hold in two rounds after the tree and again in the ECO (commit ``79d39bc``).

Detailed routing is the long stage. Its first pass took 72 minutes of 6.6 CPU hours and 33 GB, so only one slice
can be routed at a time on this machine, and it left these violations, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0      0   2072      0    411      0    202      0     11      0      0
    Metal Spacing       88      0    899      0   1925      0    560      0     53      0     37
    Recheck             38      0   6244      0   4324      0   1177      0    158      0     26
    Short                0      1   4021    159    877     29    566     17     35     15    103
    eolKeepOut           0      0  10755      0   1376      0   1027      0     51      0      0

The route carries 867 mm of wire and 1.12 million vias, with M5 nearly empty (55 mm) against 185 mm on M2. The
second pass was bringing the count down (28,432 at 30%, 20,766 at 60%, 11,638 at 80%) at about 50 minutes a pass.
Not known: whether the later passes converge, and the routed timing.

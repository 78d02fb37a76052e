rtl-r2: faults found in verification mended, RTL frozen again at f606b1d
=========================================================================

Verification of the raw-record build and of the slice alone found seven faults in the RTL frozen at ``064d016``:
a lawful home write that a later write did not see, a replay from ``OLDEST`` that lost every record when the block
began inside a record, handshake outputs still high at the first edge after a reset was asserted, a short core reset
that could end after two or three edges, a replay that could not be left early, a protocol error missed in the cycle
before an acknowledgement, and a sustained rate below 1.98 lines a cycle when record lengths vary. Each fault has a
test in the project's bench, written from the specification, that fails on the old RTL and passes on the new one.
The RTL is frozen again at ``f606b1d``, and both levels are laid out again from it.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - Hint retirement
     - A write took one hint from its entry's count, so a second hint kept the old line after the first write's
       record, and with it every hint, was retired.
     - A write takes every hint of its line taken before it and frees the entry at its read
       (``rtl/oldline_buffer.sv``, the Murphi model ``oldline.m`` likewise).
   * - Replay start
     - Nothing tells software where a record begins, so ``OLDEST`` could name a block whose first words end a record.
     - Slice register ``RECORD_START`` (offset 0x0F) holds the latest block that begins with a record header, and
       software advances ``OLDEST`` and sets ``REPLAY_START`` only to such a block (``rtl/slice_link.sv``,
       ``rtl/tail_allocator.sv``, interface document, rules for chain integration).
   * - Handshake outputs in reset
     - Output registers with synchronous resets behind asynchronously asserted synchronizers.
     - The readies, ``cm_ack_valid``, ``cm_ack_mask``, ``rp_valid``, ``reg_ack`` and ``reg_error`` are ANDed with
       their domain's synchronizer output (``rtl/rlog_top.sv``).
   * - Core reset stretch
     - Two plain flops sampled the asynchronously asserted reset, and could see its fall at different edges or
       power up in a state that never restarted the count.
     - An eight-stage synchronizer that ``rst_n`` clears (``rtl/reset_sync.sv``), with a bounded proof from every
       start state and skew (``make reset-stretch``, ``doc/own_checks.rst``).
   * - Replay exit
     - The mode changed only once every slice was idle, and a replaying slice was not idle before its range ended.
     - The decoder takes ``sp_flush``, which the top holds during a mode change, as a stop (``rtl/replay_decoder.sv``).
   * - Protocol-error count
     - The check one cycle after the transfer saw ``pending`` already cleared by an acknowledgement.
     - The check uses ``pending`` or'ed with the acknowledge mask of that cycle (``rtl/commit_sequencer.sv``).
   * - Sustained rate
     - Every record word took a bank write and a bank read, so runs of long records left the packer behind, the
       record table filled and the slice stalled. A packer that had lost the staging write head, at a close or by a
       partial group, then stayed behind at 32-byte records.
     - A whole row at the write head goes straight to a caught-up packer, a packer read always goes first, the banks
       are written only to make room or to end a closed block, and a table entry is freed when its record retires
       (``rtl/staging_banks.sv``, ``rtl/block_packer.sv``, ``rtl/tail_allocator.sv``).

Tests
-----

``scripts/bench_runs.sh`` on the RTL of ``6078a31`` (before) and of ``f606b1d`` (after), Verilator 5.046, default seed.

.. list-table::
   :header-rows: 1

   * - Test
     - Before (first failing line)
     - After
   * - ``hint_retire``
     - ``slice 2 block 2: record differs, expected ... length 3 ..., got ... length 11 tags 11111111``
     - pass
   * - ``record_start``
     - ``read of register 10f gave reg_error``
     - pass
   * - ``core_reset_outputs``
     - ``at edge 1 of a core reset: high: wr_hint_ready with a hint offered``
     - pass
   * - ``register_reset_outputs``
     - ``reg_ack 1 and reg_error 0 at a register clock edge in a register reset (reg_req 1)``
     - pass
   * - ``power_up_reset``
     - ``med0_reset is 0 at edge 8 of a core reset, expected 1``
     - pass
   * - ``replay_exit``
     - ``replay beat 19 after MODE was written to 0 and rp_ready released, at most 18 may follow``
     - pass
   * - ``protocol_errors``
     - ``PROTOCOL_ERRORS after a line 2 cycles after an empty commit reads 00000001, expected 00000002``
     - pass
   * - ``rate_mixes``
     - ``rate ten_word: 1.9197 lines a cycle, below 1.98`` (two_to_ten 1.9090)
     - 1.9997, 1.9997, 1.9917
   * - ``workload`` (sizes drawn at random)
     - 1.9382
     - 1.9991 for each of seeds 1 to 20

The closes mix of ``rate_mixes`` was added for the last part of the staging mend. On the RTL of ``e1240f9``, which
had the bypass but not the read priority, it gave ``rate closes: 1.9767 lines a cycle, below 1.98``, and that RTL's
workload gave 1.9518 to 1.9991 over seeds 1 to 20. The reset stretch proof gives ``reset_stretch: at step 53 the
core reset ends after 6 edges`` on the old RTL and passes on the new one. Three older expectations followed the
mended hint rule: ``+test=hints`` and the ``same_line_hhww`` and ``both_lanes`` cases of ``+test=murphi`` now expect
the second write of a line to fetch it again. ``make eco-raw-bench`` passes all 27 runs on the new RTL with the
patches of ``eco/`` (``raw_workload`` 1.9991).

Cost
----

.. list-table:: The flow's synthesis of ``rlog_slice``
   :header-rows: 1

   * - RTL
     - Cells
     - Area (um2)
   * - ``064d016``
     - 80,864
     - 16,974.8
   * - ``f606b1d``
     - 80,785
     - 17,013.2

The top gains 39 two-input AND gates on its handshake outputs and six flops in the core reset synchronizer, and
loses nine plain flops of the old stretch.

Not measured
------------

The rate under frequent commits falls below 1.98 (1.9677 with a commit every 256 beats, 1.8817 after every 64), on
the old RTL as on the new (``doc/verification.rst``, Known weaknesses). No layout had been run on the new RTL when
this record was written; the slice's run is ``slice-r12``.

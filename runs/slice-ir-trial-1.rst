slice-ir-trial-1: supply grid pitch trials on the routed slice
==============================================================

``scripts/ir_trial/regrid.tcl`` (now ``make ir-trial-slice``) at commit ``609a2d1`` on copies of the ECO variant's
final database of run ``slice-r8``: the VDD and VSS wires were removed and the grid drawn again with the pitches
below, then ``signoff run signoff/rlog_slice.toml -D variant=... --only power,ir -j 2`` measured each copy in a
folder of its own. The new straps lie over the routed signal wires, so the copies are no layout and the figures are
estimates for a floorplan with that grid. The copy with the present pitches repeats the run's figures to the last
digit, and its grid generator gave the same 61 PDN-0195 via warnings as the floorplan stage.

.. code-block:: text

   M5, M6, M7 pitch   power      drop/VDD                                   drop/VSS
   5.4, 5.4, 10.8     60.179 mW  0.58757 %, 4.11 mV at clkbuf_3_5__f_clk      0.75857 %, 5.31 mV at clkbuf_3_5__f_clk
   2.7, 5.4, 10.8     60.156 mW  0.43357 %, 3.04 mV at clkbuf_leaf_12_clk     0.53614 %, 3.75 mV at leafsram_4
   2.7, 2.7, 10.8     60.029 mW  0.42686 %, 2.99 mV at clkbuf_leaf_12_clk     0.48886 %, 3.42 mV at leafsram_4

VSS at three cells (mV), read from each run's ``ir/VSS.voltage.csv``:

.. code-block:: text

                        clkbuf_3_5__f_clk   leafsram_4   clkbuf_leaf_12_clk
   5.4, 5.4, 10.8       5.31                4.04         3.77
   2.7, 5.4, 10.8       2.71                3.75         3.49
   2.7, 2.7, 10.8       2.46                3.42         3.15

On the present grid the row of ``clkbuf_3_5__f_clk`` (y = 42.66) reads 2.39 mV at the VSS strap at x = 240.0 and
5.31 mV at the buffer 1.9 um away along the 18 nm rails; the median cell reads 0.38 mV and the 99th percentile
1.40 mV. Halving the M5 pitch halves the drop at the tree buffer. What is left is at the top rows (y = 129.06 to
129.6, above the last M6 strap at 126.9), where the M6 pitch matters more than the M5 one.

Decision (``doc/floorplan.rst``, Power and routing): the next floorplan takes M5 at 2.7 with an M6 strap pair over
the top rows. It has not been built; the frozen slice keeps the present grid, and its IR drop stays open.

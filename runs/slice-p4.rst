slice-p4: old-line buffer held by the inner edge (failed)
=========================================================

To shorten the path of ``slice-p3`` from the spine address to the tag comparators, the floorplan script put the
old-line buffer's 3,910 registers in an inclusive region below the buffer's SRAMs, from 148.3 um to the inner edge.
The run started from the synthesized netlist of ``slice-p3`` with the flow SDC of commit ``0c07430`` (``scan_en``'s
setup cut in the flow).

Global placement moved the problem rather than removing it. Its report read::

    Startpoint: med_in_data[177] (input port clocked by clk)
    Endpoint: u_media.in_data[177]$_DFF_P_
    wns max -529.10
    tns max -36990.78

The fill data runs from the media pins on the outer edge to the old-line SRAMs on the inner edge, 256 bits across
the whole slice in one cycle. With the buffer in the middle of the slice, as in ``slice-p3``, the path was split by
the buffer's holding register; with the buffer held at the inner edge the media port's input registers were pulled
east, away from their pins. Detailed placement then failed::

    [INFO DPL-0034] Detailed placement failed on the following 197 instances:
    [INFO DPL-0035]  load_slew25629

The 197 are repair buffers, which belong to no group and could not be legalized around the region.

The region was taken out of the floorplan script again. What follows from the run: the fill path needs a pipeline
register halfway across the slice (one more cycle of fill latency, which the old-line buffer's schedule allows), and
any placement region must leave room for repair buffers. Neither is done yet.

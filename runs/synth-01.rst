Synth 01: first synthesis of the whole design
=============================================

The first synthesis of the complete RTL (commit 29b3cc6, four trigger stages) at SS with the
mission's clocks gave the design's size for the first time.

=====================  ==========  ==========  ===========  ===========
Netlist                Cells       Registers   Area, um2    WNS, ps
=====================  ==========  ==========  ===========  ===========
no clock gates         65,014      15,491      14,451.8     -74.6
inferred clock gates   52,253      15,491      13,526.6     -80.3
=====================  ==========  ==========  ===========  ===========

The plan expected about 46,000 cells and 7,600 um2. Three causes stood out in the per-unit counts:

* every register with an enable took a multiplexer and an inverter, about three cells a flop;
* the formatter's queues of descriptors, packets and staged words are flip-flops;
* the elastic buffers hold 632 entry bits each, all with a hold multiplexer.

We turned enables of four or more bits into kit clock gates, as the plan asks for the
configuration banks, the decoder and reassembly registers and the record staging. That took
12,761 cells out for 6 ps of estimated slack. The scan swap joins
``scan_en`` into each gate's test pin, so every gated register shifts.

Later RTL changes moved the count (see the runs table): fixing the formatter's frame path, which
synthesis had removed because two nets were read before their declaration, and the 32-entry
descriptor queues added about 16,000 cells to the formatter. At the final RTL the design has about
58,300 cells at two trigger stages and 59,400 at four. Two stages, the lowest the plan allows, is
the setting nearest to the 50,000 placed instances of the plan, and no setting reaches it.

Flat timing of the routed levels
================================

Run 16 timed the routed top of run 13 flat, with the tile netlist of run 7 and each copy's
parasitics, in both modes at SS and FF. Setup failed in func mode at SS::

   flat timing ss func, 8 copies of oic_tile, propagated clocks
     setup: worst -294.0 ps, total -7105.6 ps
     hold: worst 12.6 ps, total 0.0 ps
   FAIL flat timing ss func: negative slack

============  ===========  ===========  ==========  ======
Corner, mode  Setup WNS    Setup TNS    Hold WNS    Result
============  ===========  ===========  ==========  ======
SS func       -294.0 ps    -7,105.6 ps  +12.6 ps    fail
SS shift      +5,130.7 ps  0            +12.6 ps    pass
FF func       +120.4 ps    0            +6.2 ps     pass
FF shift      +5,963.2 ps  0            +6.2 ps     pass
============  ===========  ===========  ==========  ======

Every setup miss starts at a scan input and ends at a scan flop's SI pin, mostly in u_lane0 at the
west end. The worst path, from scan_in[3] into u_lane0/u_partial_sum.u_line.store[4].entry[42], has
266.7 ps of input delay (the 30% of the period that the constraints give the scan ports in every
mode) and about 640 ps of BUFx2 repeaters and hold buffers across the die from the east edge. The
constraints' flow mode takes the scan ports out of setup repair (record *First placement of both
levels*), so nothing sped these
paths up, while func mode still timed them at the compute period. Shift mode, where they matter,
passes. The hop from lane 3 to lane 4 met in func mode at SS with +651.8 ps into the hop, +153.4 ps
across and +77.6 ps out.

The scan_in ports reach only SI pins, which scan_en held low leaves unselected in func mode, so
they have no setup relation at the compute period. constraints/oic_top.sdc now has a setup false
path from scan_in in func mode, as scan_out already had. Shift mode times both at 10 ns, and their
hold checks stay in every mode.

Flat timing has not been run again since this change, so no figure after the fix is measured. The
change leaves the flow mode as it was, so the layout of run 13 stands.

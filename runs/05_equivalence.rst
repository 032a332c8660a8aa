Run 5: equivalence of the synthesized and the placed netlist
============================================================

``make equiv`` compared the netlist of run 1 with its RTL, and
``make equiv-place`` the netlist written at the end of run 2, with its scan
flops, chains and repair buffers. Both passed. The checker's verdict lines are
kept with the tool notes in ``tools/logs/equivalence.txt``.

================================ =================== =====================
Item                             Synthesized netlist Placed netlist
================================ =================== =====================
Result                           equivalent          equivalent
Start state                      both resets low     both resets low
Held inputs                      none                ``scan_en`` at 0
Outputs left out                 none                ``scan_out`` (tied low
                                                     in the RTL)
Macros                           20, at their pins   20, at their pins
Tap cells                        none                1,531, ignored
================================ =================== =====================

The reference has x values in the RTL (constant and index cases). The job
makes the netlist agree whatever those values are, and it did.

What these runs leave out:

* Glitches on clocks and resets, and the crossings, because the job has two
  clocks. The crossings are judged structurally in run 6.
* The inside of the 20 macros, which are compared at their pins only.
* Shifting through the scan chains, since ``scan_en`` is held low. The chains'
  connections are checked by the floorplan check of run 4, and no shift
  simulation has been run yet.

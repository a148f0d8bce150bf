===========================================
R5: the routed top and its power-grid trial
===========================================

The top was routed on the routed slice's views. Global route left 428 tracks
of overflow (6 horizontal and 2 vertical at worst) and -138 ps of setup; the
router then finished with no violation. Without the control block's gates
inside the west-end fence, about 1,400 nets had to leave the west end and
global routing failed. Hold repair at global route added over 30,000
buffers, so hold is repaired after the tree and on the extracted wires only.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - func, capture, bist, tap
     - SS
     - -258.7
     - -92.7
     - +26.8
   * - func, capture, bist, tap
     - FF
     - +136.8
     - 0
     - +4.2
   * - shift
     - SS
     - +97.7
     - 0
     - +26.8

The failing paths are the BIST and table broadcast from the west end to the
far slices and the table read-back multiplexer with its select from the west
end. They cross 450 to 900 um in one register stage (``BCAST_STAGES`` and
``RET_STAGES`` are 1). Holding those registers in mid-strip made it worse
(-0.59 ns). The fix is a second broadcast and return stage in the RTL, which
moves ``TBL_RD_LAT``; it is not made yet, and the miss is listed.

The M8 and M9 straps were sized on a trial grid with 80 mW a slice and 19 mW
of top cells at the typical corner, fed from 25 um pads on a 50 um
checkerboard, three points a strap:

.. list-table::
   :header-rows: 1

   * - M7 over the slices
     - M8 and M9 width / pitch (um)
     - Drop VDD / VSS
   * - 0.544 / 10.8
     - 1.6 / 12.5
     - 4.91% / 4.56%
   * - 2.7 pitch
     - 1.6 / 12.5
     - 3.49% / 3.50%
   * - 2.7 pitch
     - 2.0 / 9.0
     - 2.07% / 2.32%
   * - 2.7 pitch
     - 2.0 / 6.0, chosen
     - 1.37% / 1.55%

The whole sign-off run then read 1.08% (VDD) and 1.27% (VSS) against the
top's 2.0%. Its first items also failed on structure (scan outputs seen with
several drivers), unlisted crossings, 48 unbuffered AHB-Lite ports and a
-52 ps output path from the core reset synchronizer to ``wb_ready``; each is
listed in signoff/pending. The run had not ended when this record was
written, so its routing, drc, clocks, gatesim and levels items are not
reported here.

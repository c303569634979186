Run ports-s9: port registers against the mean clock arrival
==========================================================

Every port budget counts from the mean clock arrival over all registers, and
the sign-off holds the port registers within 5% of the period (55.6 ps) of
it at every corner. On run final-s9 three dispatch registers missed at SS::

   port_skew/func/SS/clk  0.058572 ns (at most 0.05555), u_arbiter.disp_data[43]$_DFF_P_/CLK at 0.4709, mean 0.4124; 3 of 591 port registers over

``make clock-report`` now gives the offsets by interface. On the routed
database of final-s9 at SS (``CLOCK_CORNER=slow``, its SPEF):

.. list-table::
   :header-rows: 1

   * - interface
     - port registers on clk
     - from the mean (ps)
     - spread (ps)
   * - stamp
     - 272
     - +14.1 to +44.8
     - 30.7
   * - cmp
     - 9
     - +21.3 to +24.1
     - 2.8
   * - fence
     - 15
     - +13.4 to +29.2
     - 15.8
   * - disp
     - 274
     - -5.5 to +62.4
     - 67.9
   * - rst
     - 2
     - +29.7 to +30.2
     - 0.5

The port registers sit late as a group because they stand along the south
edge. The clock path of ``u_arbiter.disp_data[43]`` shows where the time
goes: its level-4 buffer ``clkbuf_4_6_0_clk_regs`` drives ten leaf buffers
over the south-east with 42.6 fF, and the wire to the leaf buffer of that
register adds 21.7 ps with an 80.6 ps slew at its end. At placement, with
the tree's own wire estimate, the same registers lie within -36.3 and
+43.2 ps of the mean, so routing adds about 20 ps to them.

Attempts
--------

Each was run on the clock tree of final-s9 (``4_cts.odb``) with placement
parasitics at the slow corner, the stage at which the tree is built, and
judged by the latest and earliest port register against the mean.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - port registers after (ps)
   * - before
     -
     - -36.3 to +43.2
   * - 1
     - every leaf with a port register over +25 ps takes its clock one
       buffer level higher, three rounds
     - -41.8 to +84.1 (77 leaves moved)
   * - 2
     - each port register over +30 ps moves to the nearest leaf of its own
       branch within 20 um that arrives within 10 ps of the mean
     - -36.2 to +43.3 (22 registers moved)
   * - 3
     - as 1, one leaf at a time, kept only if no port register arrives
       later and the leaf comes nearer the mean
     - -37.4 to +42.5 (4 of 31 leaves moved)
   * - 4
     - branch nets (clock buffers driving clock buffers) over 40 um or
       60 um cut into parts, each with a copy of its buffer
     - -54.1 to +46.0 (40 um), -48.3 to +39.5 (60 um)

A leaf buffer that moves up a level adds its input to a net that already
drives several leaf buffers, so every sibling slows down, and leaves that
climbed twice ended up on long, heavily loaded nets (attempt 1). The latest
leaves have no earlier leaf of their branch within reach (attempt 2), and
their own climb does not bring them nearer the mean (attempt 3). Cutting
branch nets makes the cut parts early as well as the late ones (attempt 4).
None of the four is used. The miss stays listed in ``signoff/pending`` with
the figure of the last routed run, and the routed spread of the flow that
cuts leaves at 25 um is given in its own record.

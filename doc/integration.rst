Pixel wave scheduler integration
================================

The pixel wave scheduler (``pws``) is hardened once as a flat ASAP7 block and
placed four times in the GPU. Every copy is the same layout and is integrated
from the views below, which ``make views`` writes from the final database of
the block. The behaviour at the ports is specified in *Pixel wave scheduler
interface*, and the budgets are derived in *Pixel wave scheduler
specification*. The figures of the layout come from run *rel17-s9*, whose layout
run *rel18-s9* rebuilt and signed off as release 1.4.

Views
-----

``make views`` reads the final database folder (``VIEWS_RESULTS``) and writes
into ``VIEWS_DIR``. The views are not kept in the repository. The cell is named
``pws`` in every view.

.. list-table:: Views
   :header-rows: 1
   :widths: 22 18 60

   * - File
     - Corner
     - Contents
   * - ``pws.gds``
     - all
     - Layout of the final run. The kit's fakeregfile SRAMs have no layout, so their 21 instances are empty cells.
   * - ``pws.lef``
     - all
     - Abstract of class BLOCK with 705 signal pins and the VDD and VSS pins. M1 to M9 are obstructed over the whole outline.
   * - ``pws_slow.lib``
     - SS, 0.63 V, 100 C
     - Timing model of the block, written with the slow corner alone loaded.
   * - ``pws_fast.lib``
     - FF, 0.77 V, 0 C
     - Timing model of the block, written with the fast corner alone loaded.
   * - ``pws.v``
     - all
     - Gate-level netlist without supply ports. Fillers, decaps and tap cells are left out, since they have no logic.
   * - ``pws_slow.spef``, ``pws_fast.spef``
     - SS, FF
     - Parasitics of the final run. ASAP7 has one extraction rule set, so both files hold the same extraction.
   * - ``pws_func.sdc``, ``pws_shift.sdc``
     - all
     - Constraints of the two modes, written from the sign-off constraints in a session at SS, with the reference registers of the port delays named.
   * - ``pws_model.sdc``
     - all
     - Constraints from which the timing models are written (see Timing model).

Outline and pins
----------------

The outline is 206.82 x 115.02 um (run *rel17-s9*), the SIZE of the
abstract. Signals route on M2 to M7 inside the block, and M8 and M9 carry only
the power grid. The top must not route over the block on any layer.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 14 50 12 24

   * - Edge
     - Ports
     - Pins
     - Layers
   * - South
     - ``stamp_*``, ``cmp_*``, ``fence_*``, ``disp_*``, in this order from west to east
     - 569
     - M5 and M7, alternating
   * - West
     - ``clk``, ``rst_n``, ``ctl_*`` (with ``ctl_rst_n`` and ``ctl_clk_out``), ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 136
     - M4 and M6, alternating
   * - North, east
     - none
     - 0
     -

The order of the south pins, bit 0 of every bus westmost, is the order of the
port table in *Pixel wave scheduler interface*, section Ports. ``make
check-pins`` holds the abstract to that table and prints the pin layers it
finds. Each pin is 0.2 um deep from the edge and as wide as its layer's minimum
width. A copy placed mirrored (MY) has these pins on its east edge, and its
south pins then run from east to west.

Power
-----

The supply pins are the block's M9 straps, which run north to south with one
VDD and one VSS strap in every 10.8 um. Each strap is 1.6 um wide. Under them
M8 straps of the same width and pitch run east to west, and they are not pins.
The GPU's supply must reach every M9 strap of every copy, since the block has
no supply pin at its edges.

The specification limits static IR drop to 3% of the supply on each rail, with
every SRAM taken at 3 mW. Sign-off computes the drop at the typical corner,
where 3% of 0.70 V is 21 mV. The drops of the levels add, so the limit is
shared between the block, measured from its M9 pins, and the GPU's grid above
them. The block alone drops 14.2 mV on VDD and 14.9 mV on VSS in run
*rel17-s9*, at the staging SRAMs of lane 3, and leaves the GPU's grid at least
6.1 mV. The check counts each SRAM at its Liberty power at the workload's
activity with the specification's 3 mW on top (167.6 mW for the 21 SRAMs in
run *rel17-s9*), which is above the 63 mW that the specification takes, and
188.9 mW in all. The SRAM power rests on the kit's typical-only views and is
an estimate.

.. list-table:: Static IR drop per rail
   :header-rows: 1
   :widths: 50 25 25

   * - Share
     - VDD (mV)
     - VSS (mV)
   * - Limit, whole path from the GPU's supply to the cells
     - 21
     - 21
   * - Block, from its M9 pins (sign-off of run *rel17-s9*)
     - 14.2
     - 14.9
   * - Left to the GPU's grid above each copy
     - 6.8
     - 6.1

Each copy draws its own current, 188.9 mW at the workload's activity in run
*rel17-s9*, or about 270 mA per rail at 0.70 V.

Clocks
------

``clk`` enters on the west edge and runs at 1.111 ns (900 MHz). The block
divides it by two with a clock gate and forwards the result on
``ctl_clk_out``, which clocks the AXI master. ``ctl_clk_out`` is declared at the
top as a generated clock on the pin of each copy, with edges 1, 2 and 5 of
``clk`` (2.222 ns, 25% duty cycle), and propagated. For a copy ``u_pws0``::

  create_generated_clock -name ctl_clk_out_0 -source [get_pins u_pws0/clk] \
    -edges {1 2 5} [get_pins u_pws0/ctl_clk_out]

Its latency comes from the timing model's arc from ``clk`` to
``ctl_clk_out``. The AXI port budgets, ``ctl_rst_n`` included, are taken
against ``ctl_clk_out`` at this pin. A full reset stops ``ctl_clk_out`` low, as
described under Resets.

.. list-table:: Clock figures of the final run
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - Mean arrival of ``clk`` at the registers (ps)
     - 395.4
     - 246.5
   * - Arrival of ``clk`` at the registers, earliest and latest (ps)
     - 366 to 449
     - 222 to 290
   * - ``clk`` to ``ctl_clk_out`` in the model, rising, at 4 fF (ps)
     - 295
     - 195

Timing model
------------

Each Liberty file was written by ``write_timing_model`` in a session with one
corner loaded, because with several corners loaded the fast model gets the slow
delays. The models contain the block's port arcs only, and the internal paths
are closed in the block's own sign-off.

The model constraints differ from the ``func`` mode in two points:

* the clock port has no driving cell, because ``write_timing_model`` would
  count the driver's delay into every arc,
* the generated clocks ``ctl_clk`` and ``ctl_clk_out`` are not declared,
  because a Liberty arc can refer only to the block's ports and ``ctl_clk``
  exists only inside. ``clk`` then reaches the control registers through the
  divider's gate, so the ``ctl_`` ports carry setup, hold and clock-to-output
  arcs against ``clk``.

The control registers only take a ``clk`` edge that also makes a ``ctl_clk``
edge, so the paths between the AXI master and the ``ctl_`` pins have two
``clk`` periods for setup. Without exceptions the top times them in one period,
which is safe but one period short. These exceptions give the full 2.222 ns
and keep hold on the launch edge::

  set control_inputs [get_pins -filter "direction == input" u_pws0/ctl_*]
  set control_outputs [get_pins -filter "direction == output && name != ctl_clk_out" u_pws0/ctl_*]
  set_multicycle_path -setup 2 -end -from [get_clocks ctl_clk_out_0] -to $control_inputs
  set_multicycle_path -hold 1 -end -from [get_clocks ctl_clk_out_0] -to $control_inputs
  set_multicycle_path -setup 2 -start -from [get_clocks clk] -through $control_outputs -to [get_clocks ctl_clk_out_0]
  set_multicycle_path -hold 1 -start -from [get_clocks clk] -through $control_outputs -to [get_clocks ctl_clk_out_0]

``ctl_awaddr[1:0]`` and ``ctl_araddr[1:0]`` are not read and have no arcs.
``scan_en`` and ``test_mode`` are held at 0 in the model and have no arcs
either.

``write_timing_model`` drops every derate of the constraints. The 5% on-chip
variation derate is therefore left to the top. The kit gives the fakeregfile
SRAMs a typical view only, which both models read, and sign-off derates them by
10%. Wherever an SRAM enters a model arc it does so at typical delay and without
that derate, so those figures are estimates. The data inputs keep the BUFx4
driving cell of the constraints, whose delay is part of their setup and hold
figures.

Resets
------

Both reset pins are timed inputs, ``rst_n`` against ``clk`` and ``ctl_rst_n``
against ``ctl_clk_out``, and each must stay low for at least two edges of its
clock. A four-state simulation must hold both low together from time zero for
at least four ``clk`` cycles, because the divider has no reset of its own.

While both resets are asserted, ``ctl_clk_out`` stops low. It starts again only
when ``rst_n`` is sampled high, so after a full reset the core is released first
and the control domain follows. A release of ``ctl_rst_n`` while the clock is
stopped takes effect only after the restart. The AXI master must be clocked by
``ctl_clk_out``, reset by ``ctl_rst_n``, and keep its valid outputs low while
``ctl_rst_n`` is low.

At power-up the block's registers hold arbitrary values, and the clock can
stop before the control domain has seen its reset. The block then holds the
control domain in reset through the second ``ctl_clk_out`` edge after the
restart (R+5), and the AXI outputs are undefined before the first one (R+3).
The power-up sequence must therefore release ``rst_n`` first and keep
``ctl_rst_n`` low at least through edge R+5, so that the AXI master is in reset
while the port can show its power-up values.

In the table, R is the first ``clk`` edge that samples ``rst_n`` high and Rc the
first ``ctl_clk`` edge that samples ``ctl_rst_n`` high.

.. list-table:: Events after reset release
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - R+2
     - The core runs.
   * - R+3
     - First rising edge of ``ctl_clk_out`` after a full reset. The control domain stays in reset for at least two more ``ctl_clk`` edges.
   * - R+5
     - Second rising edge of ``ctl_clk_out`` after a full reset. At power-up ``ctl_rst_n`` is still low here.
   * - R+4
     - Credits and completions are counted from this edge on. The shader cores may return their first credits here, and a credit at R+4 is counted.
   * - R+130
     - The map is initialized. STATUS reads MAP_READY = 1, counter and map accesses answer OKAY, and with ENABLE set ``stamp_ready`` is high.
   * - Rc+1
     - Last edge with the AXI ready outputs held low.
   * - Rc+8
     - A request that the master holds from Rc has been taken.

The shader cores must reset their dispatch state with ``rst_n``, return their
buffer depth as credits no earlier than R+4, and never hold more than 63
credits with a copy. They send no completion before R+4.

Per-core disable
----------------

CORE_DISABLE (offset 0x00C) keeps new tiles off the cores whose bits are set.
The core applies the value of the last write as its mask of disabled cores. A
control reset alone returns the register to 0 and leaves the mask as it was,
and only a reset of both domains clears the mask. A cluster that ships with a
disabled core must therefore write CORE_DISABLE at power-up while the map is
initialized, so that the write response appears by edge R+131. ``stamp_ready``
rises at R+130 and the first stamp is placed at R+134. A control reset alone
needs no write, since stamps can flow through it. Software that reads the
register back writes it again after a control reset, because it reads 0
until then.

A write is used by every placement from the second ``clk`` edge after the edge
that takes it, which is no later than the edge that takes its response. A
disabled core keeps the tiles resident on it until their fences, so its
shader core must keep taking dispatch, returning completions and credits
until the fences of those tiles have been raised.

Port budgets
------------

The port budgets are external delays measured from the mean arrival of the
clock at the port registers of the block. Every input is taken as driven by
BUFx4_ASAP7_75t_R and every output as loaded with 4 fF. The ``ctl_`` ports are
timed against ``ctl_clk_out`` at its pin. The minimum delay of every port is 0.

.. list-table:: Port budgets in func
   :header-rows: 1
   :widths: 40 14 15 15 16

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Left inside (ps)
   * - ``stamp_*`` inputs, ``stamp_ready``
     - ``clk``
     - 445
     - 445
     - 606 in, 536 out
   * - ``cmp_*``
     - ``clk``
     - 610
     -
     - 441
   * - ``fence_*``
     - ``clk``
     -
     - 500
     - 481
   * - ``disp_credit``, ``disp_*`` outputs
     - ``clk``
     - 555
     - 555
     - 496 in, 426 out
   * - ``ctl_*``
     - ``ctl_clk_out``
     - 1,110
     - 1,110
     - 1,052 in, 982 out
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 555
     - 555
     - 496 in, 426 out

In ``shift`` every port has 3 ns in and out against a 10 ns ``clk``. With the
timing model the top's own analysis takes the place of the budgets. They hold as
given when the top's registers at a copy's ports are clocked at that copy's mean
clock arrival, 395.4 ps at SS and 246.5 ps at FF in run *rel17-s9* (see Clocks).

The block's own port registers do not all sit at that mean. The specification
holds them within 55.6 ps of it, and in run *rel17-s9* the sign-off puts the
farthest at 22.5 ps at SS, 17.7 ps at TT and 14.6 ps at FF. The budgets hold
as given, because the block's sign-off times every port against its budget
with the real arrival of its register, and those checks pass at every
corner. An early register spends part of the block's side of an input budget
on clock, and a late one part of an output budget.

.. list-table:: Port registers of ``clk`` against the mean arrival, run *rel17-s9* (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Interface
     - SS
     - TT
     - FF
   * - ``stamp_*``
     - -11.3 to +10.6
     - -10.3 to +11.2
     - -10.1 to +11.4
   * - ``cmp_*``
     - -8.7 to +6.7
     - -8.0 to +8.6
     - -8.0 to +9.9
   * - ``fence_*``
     - -7.1 to +9.6
     - -5.9 to +10.4
     - -5.5 to +10.5
   * - ``disp_*``
     - -11.9 to +10.1
     - -10.5 to +10.6
     - -10.1 to +11.7
   * - ``rst_n``
     - +4.3 to +5.3
     - +5.2 to +6.1
     - +5.4 to +6.3

These figures come from ``make clock-report`` on the run's database and SPEF,
whose set of port registers is close to the sign-off's but not the same (572
registers on ``clk`` against the sign-off's 591).

Estimates and open figures
--------------------------

.. list-table:: Status of the figures
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Status
   * - SRAM timing in the models
     - Estimate, from the kit's typical view without the sign-off derate
   * - Power (188.9 mW) and current per rail (270 mA)
     - From the workload on the final netlist at the typical corner, with the SRAMs' typical-only Liberty
   * - Block share of the IR-drop limit
     - From the sign-off of run *rel17-s9*, with the SRAM power an estimate
   * - Outline
     - 206.82 x 115.02 um, from run *rel17-s9*
   * - Mean clock arrival, insertion, port-register offsets and ``clk`` to ``ctl_clk_out``
     - From run *rel17-s9* (sign-off, ``make clock-report`` and the models)
   * - Hold inside the block
     - Met in ``func`` and ``shift`` at SS, TT and FF in run *rel17-s9*, by 5.5 ps at FF
   * - Port budgets, clock periods, pin order and layers
     - Fixed by the specification and the interface

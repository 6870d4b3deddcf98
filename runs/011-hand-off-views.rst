Hand-off views read back
========================

The chip integration owner receives the block as GDS, a LEF abstract, timing
models for the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, the
netlist, parasitics for each corner and constraints for each mode.
``make views`` writes all of them into build/pda/final from the routed
layout, and ``make read-views`` (one of ``make own-checks``) reads each back
in fresh sessions of the layout tool and the timer. The figures below were
read from the final layout of commit 36993f9, whose layout files every later
commit of this closure leaves unchanged (``make own-checks``, 7 of 7 passed).

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - Constraints
     - ``pda_top.sdc``: functional mode only, a register's clock pin as the
       reference of every port delay, no case analysis or reasons
     - ``pda_top.func.sdc`` and ``pda_top.shift.sdc``: plain numbers against
       the clock ports, the lag window, the mode's case analysis, the reason
       of each exception as a comment
   * - Timing models
     - one corner loaded in each session
     - unchanged
   * - Parasitics, GDS
     - written by the final and GDS stages
     - also targets of ``make views``

Standalone constraints
----------------------

The source constraints count each port budget from the mean clock arrival at
the registers through the sign-off command's ``at_mean_arrival``. The
standalone files put a number in its place: the budget plus the mean arrival
for an input, minus it for an output. The means were measured on the routed
layout with the constraints in their sign-off form (clk 1.446 ns slow and
0.594 ns fast, axi_clk 1.613 and 0.658 ns, from the clock port). One file
holds one number, so ``-max`` takes the slow corner's arrival and ``-min``
the fast corner's, where the specification judges setup and hold. The
output delays of ``axi_clk`` give back the 0.5 ns lag window, which the
timer would otherwise set against the outside check.

Each interface was timed on the flat layout with the standalone and with the
source constraints (slack in ns, on the flow's parasitics, so not the
sign-off's figures). At the corner where each check binds the two agree
within 0.09 ns of setup and 0.05 ns of hold, because the source constraints
count from one register's arrival, not the mean. At the other corner the one
number is off by the 0.85 ns between the corners' arrivals, so the inputs'
hold reads negative at the slow corner. The constraints are meant to be read
at the slow corner for setup and the fast corner for hold, and the
integration notes say so.

.. code-block:: text

   read: slack    mode   corner interface     ports     setup  (source)      hold  (source)
   read: slack    func   slow   pix_in           16     2.539     2.477    -0.152     0.619
   read: slack    func   slow   trk_in           15     5.617     5.555    -0.409     0.362
   read: slack    func   slow   stokes_out       34     5.016     5.078     1.369     0.598
   read: slack    func   slow   s_axi_in         57     8.037     7.947     0.140     1.024
   read: slack    func   fast   pix_in           16     2.383     3.218     0.260     0.219
   read: slack    func   fast   trk_in           15     5.293     6.128     0.157     0.115
   read: slack    func   fast   stokes_out       34     6.470     5.635     0.165     0.206
   read: slack    func   fast   s_axi_in         57     8.603     9.527     0.153     0.119

Timing models beside the flat layout
------------------------------------

Each model was timed as one cell in a shell with the standalone functional
constraints less their port drivers, as the models were written, and set
beside the flat layout at the same corner. Setup and hold are those of an
input against its clock port, and the output figures the delay from the
clock port. All 80 compared arcs (20 ports, two corners) agree within 3 ps;
the read fails beyond 50 ps.

.. code-block:: text

   read: arc      corner port             check       clock     liberty     flat difference   no OCV
   read: arc      slow   pix_valid        setup       clk        -0.313   -0.313      0.000   -0.409
   read: arc      slow   pix_valid        hold        clk         0.627    0.627      0.000    0.534
   read: arc      slow   pix_ready        output_max  clk         2.258    2.256     -0.002    2.148
   read: arc      slow   stokes_ready     hold        clk         0.590    0.590      0.000    0.497
   read: arc      slow   s_axi_wdata[0]   hold        axi_clk    -0.252   -0.255     -0.003   -0.422
   read: arc      slow   s_axi_rdata[0]   output_max  axi_clk     2.444    2.443     -0.001    2.326
   read: arc      fast   pix_valid        hold        clk         0.268    0.268      0.000    0.228
   read: arc      fast   pix_ready        output_max  clk         0.925    0.925      0.000    0.881
   read: arc      fast   stokes_data[0]   output_min  clk         0.814    0.814      0.000    0.857
   read: arc      fast   s_axi_wdata[0]   hold        axi_clk    -0.122   -0.122      0.000   -0.191

The setup and hold arcs carry the constraints' 5% derates. The
clock-to-output arcs are written without them, and the shell's derate brings
them to the flat figure, so the chip derates the block's cell as any other
and adds no margin of its own. The fast model's clock-to-output (0.925 ns at
``pix_ready`` against 2.258 ns slow) and each header's voltage and
temperature show that each model was written with its own corner alone.

LEF, netlist and parasitics
---------------------------

.. code-block:: text

   read: lef      size                             LEF 2361.12 x 1481.76 um, DEF die 2361.12 x 1481.76 um
   read: lef      pix           17    17  west                     Metal3           0
   read: lef      stokes        35    35  east                     Metal3           0
   read: lef      s_axi         98    98  north                    Metal4           0
   read: lef      scan          18    18  south                    Metal4           0
   read: lef      supply         2     2  inside                   TopMetal1        0
   read: spef     corner    nets  loaded annotated unannotated  partial  unloaded SPEF nets
   read: spef     slow     39082   39004     39004           0        0        64     39018
   read: spef     fast     39082   39004     39004           0        0        64     39018
   VIEWS PASS: 157 rows, every view read

Every pin of the DEF has a pin of the same name, direction, side, layer and
shapes in the LEF (204 pins in nine groups). Every net with a load is
annotated at each corner. The 64 nets without parasitics are the read data
bits 48 to 63 of the four banks, which have neither a load nor a wire.

``make read-views-fails`` moves ``pix_valid`` to the east edge of a copy of
the LEF, and the read ends with ``VIEWS FAIL`` and
``pin pix_valid: DEF INPUT west Metal3, LEF INPUT east Metal3, shapes differ``.
A missing parasitics file and a Liberty line that does not parse were each
seen to fail it too.

Not checked
-----------

- The GDS is listed, not read back; the sign-off's DRC and LVS read it.
- The LEF obstructs every layer up to TopMetal1 over the whole block, the
  supply straps included. Whether a chip router reaches the straps from
  TopMetal2 through it was not tried.
- The models were compared at 20 ports, not at every pin, and only in the
  functional mode; no model of the shift mode exists.
- One constraint file per mode holds setup figures for the slow corner and
  hold figures for the fast one; timing at other pairings needs the shift
  that the integration notes give.

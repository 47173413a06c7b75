=========================================
Ports and hold padding at 626 ps
=========================================

Release 2.0 budgets ``ind_ready`` as a window, setup at SS and hold at FF at
their aims of +10 and +8 ps at once, pads the macro inputs ahead of the BIST
mux, and keeps room for the hold buffers of the port registers and the scan
hops (specification, Release 2.0 and Port budgets; design review R56, R58 and
R59). This record covers the flow changes for these items, judged after
placement and after the clock tree at 626 ps. Nothing here was routed or
signed off.

Every run used the unchanged 1.5 RTL and the units-apart synthesis, with
``CLK_PERIOD=626 NUM_THREADS=4`` in one build folder under ``/var/cache``,
one make call a stage and the clock-tree stage under ``flock
/var/cache/heavy.lock``. The
figures are the layout tool's timer with estimated wires (SS with 5% derates
and 20 ps setup uncertainty, hold at FF), from ``make path-classes
CLASSES_TREE=1`` and ``make macro-legs`` on the saved databases.

=============  ===================================================================
Run            What
=============  ===================================================================
ports-base     the flow of ``fcd115d`` as it stands, synthesis to clock tree
ports-626      the slice region and input padding (``382bcbf``) and the first
               form of ``flow/port_hold.tcl``, which did not yet take out the
               setup repair's hold buffers
ports-626b     the same placement, with ``flow/port_hold.tcl`` of ``b10eb4f``
=============  ===================================================================

The base run's clock-tree stage ran from a copy of ``flow/cts.tcl`` that
also saved the database before its timing repair. The repair alone was then
run again on that database with the func and bist scenes, with and without
the held nets, to see where the repair pads (runs of a minute in about 5 GB,
outside the table).

The base run repeats the trial's units-apart run exactly: 87,062 cells,
+14.1 / +5.0 ps after placement, +7.9 ps after the tree, hold +10.0 ps at FF,
34.49% SLVT and 70.43% utilization after the tree.

The causes
==========

``ind_ready``. The layout tool's hold repair pads a net that many short ends
share where it can. On ``ind_ready`` that net is the branch after
``port_free``, which fans out to all 30 registers of the slice, so one BUFx2
there (29.3 ps at SS in ports-base) delays every bit, the setup-critical
ones too, for the hold of the short ones. The slice was also spread along
the 35 um of the indication pins, so the far word bits (``port_word[1]`` and
``[3]``, 32 to 35 um from the ``ind_ready`` pin) set the setup, and
``ind_valid`` and ``skid_valid`` stood 52 um away at (80.5, 11.3) um::

    u_eval_filter._3335_/Y (OR2x2_ASAP7_75t_SL)       21.0  789.8
    hold24754/Y (BUFx2_ASAP7_75t_L)                    29.3  819.1
    u_eval_filter._3339_/Y (INVx6_ASAP7_75t_SL)        22.3  841.3
    rebuffer2038/Y (INVx8_ASAP7_75t_SL)                22.7  864.1
    u_eval_filter._3342_/Y (AO32x1_ASAP7_75t_L)        45.6  909.7
    u_eval_filter.port_word[1]$_DFFE_PP_/D              0.0  909.7

Macro inputs. The repair puts a macro input's hold buffers on the net from
the BIST mux to the macro pin, where they serve the functional leg in func
and the collar's leg in bist at once. In ports-base 731 hold buffers stood
after the muxes, 258 on the data pins of one raw covariance macro, and the
collars' long data legs paid for them: the worst bist setup of the class was
+49.2 ps (``u_raw_high``), and the beta table's address legs read +41.6 ps in
func behind 46 cells after the mux.

Room. The units-apart run closes hold at FF with no message of packed rows,
but the flow kept no room on purpose: placement only aims the global density
at 0.65 (``flow/place.tcl``), and nothing keeps sites beside the registers
that take the hold buffers.

The fixes
=========

``flow/port_place.tcl``, sourced by the placement stage before global
placement:

* The indication slice, found by tracing ``ind_ready`` forward to its
  registers and ``ind_data`` and ``ind_valid`` back to theirs (125 cells,
  18.3 um2), goes into a placement region at the south edge that ends 2 um
  east of the ``ind_valid`` pin, at four times its cell area (x 107.1 to
  124.1 um, up to 5.4 um). The word registers then lie within 14 um of the
  ``ind_ready`` pin, and the output wires to the western ``ind_data`` pins
  take the distance, since their budget has more room. The slice's clock is
  left to the tree.
* The 274 stream-input and 18 ring-input registers keep 5 sites (one BUFx2)
  free on either side in placement.

``flow/port_hold.tcl``, sourced by the clock-tree stage between its setup and
hold repairs (one line in ``flow/cts.tcl``):

* The nets of ``ind_ready``'s cone that reach more than one register (5 nets:
  the pin, the port buffer, ``port_free`` and its inverter) are held with
  ``set_dont_touch``, so the repair pads only the nets of single bits, and
  only the bits that are short.
* The nets from each of the 1,524 BIST muxes to its macro pin are held, so
  the repair pads each leg ahead of the mux, only in the mode where that leg
  is short. The setup repair before this point pads the worst misses on its
  own, and in ports-626 41 of its buffers went after the muxes. The script
  now takes its hold buffers off these nets before holding them, and in
  ports-626b it took out the same 41 and left no hold buffer after any mux.
* Every register with a scan input or a stream or ring input under the
  repair's margin of 10 ps at FF gets 5 sites of padding on either side, is
  legalized, and has the padding taken off again, so that its hold buffers
  find free sites beside it (3,448 registers in ports-626).

The held nets keep their mark in the database, so the repairs of the routing
and hold ECO stages should pad the same way. That was not run.

Results
=======

=====================================  ===============  ===============  ===============
Figure at 626 ps                       ports-base       ports-626        ports-626b
=====================================  ===============  ===============  ===============
Setup after placement, func / bist     +14.1 / +5.0     +7.9 / +5.3      +7.9 / +5.3
Setup at SS after the tree             +7.9 / +7.9      +8.9 / +8.9      +8.9 / +8.9
Hold at FF after the tree, TNS         +10.0, 0         +9.9, 0          +9.9, 0
Hold buffers (setup repair + hold)     66 + 7,762       78 + 9,019       37 + 9,061
Hold buffers after the BIST muxes      731              41               0
Standard-cell area after the tree      15,186.6 um2     15,270.0 um2     15,270.3 um2
Utilization after the tree             70.43%           70.63%           70.63%
SLVT share after the tree              34.49%           34.46%           34.46%
Port registers' worst offset, SS / FF  10.0 / 9.0 ps    6.3 / 10.1 ps    6.3 / 10.1 ps
=====================================  ===============  ===============  ===============

=========================  ================  ================  ===============  ===============
Class, after the tree      ports-base setup  ports-626b setup  ports-base hold  ports-626b hold
=========================  ================  ================  ===============  ===============
bank read                  +102.9            +75.1             +10.0            +10.0
lane multipliers           +7.9              +8.9              +10.0            +10.0
lane reciprocals           +8.1              +18.6             +10.0            +10.1
covariance unit            +33.8 / +10.0     +30.1 / +11.6     +10.2            +10.3
mapping                    +14.4             +15.2             +10.4            +10.1
evaluation filter          +22.8 / +21.3     +23.7 / +22.9     +10.1            +10.1
dispatcher                 +29.0             +38.8 / +43.6     +10.1            +10.1
macro inputs               +41.6 / +49.2     +100.0 / +123.1   +13.9 / +14.1    +13.5 / +18.9
ind_ready                  +17.7 / +17.6     +27.1 / +29.3     +17.8            +20.1
ind_data and ind_valid     +47.0             +79.5             +16.1            +27.9
est_tready and cov_tready  +75.1             +63.9             +66.2            +67.0
stream inputs              +62.5             +76.7             +9.8             +13.8
=========================  ================  ================  ===============  ===============

Placement draws the whole block anew on any change, and the lane classes
moved with it: +14.1 and +26.2 ps after placement in ports-base, +7.9 and
+9.4 ps in ports-626 and ports-626b, and +7.9 and +8.1 against +8.9 and
+18.6 ps after the tree. That is the flow's spread, not the ports' cost (run record "Lost margin
of the fresh 1.5 layout in the flow"). The standard-cell area grew by 84 um2,
most of it in the 1,270 more hold buffers of the legs padded apart and of
the one buffer a bit in the slice. Of the setup repair's 78 hold buffers,
ports-626b took out the 41 after the muxes.

``ind_ready`` bit by bit
------------------------

Setup at SS and hold at FF in func after the tree, from ``ind_ready`` to
each register of the slice, and the hold buffers on the setup path. The
ports-626 figures are the same bit for bit.

=================  ==========  =========  ============  ================  ===============  ==================
Register           Base setup  Base hold  Base buffers  ports-626b setup  ports-626b hold  ports-626b buffers
=================  ==========  =========  ============  ================  ===============  ==================
``port_word[0]``   +24.7       +27.4      1             +39.1             +22.2            1
``port_word[1]``   +17.7       +29.2      1             +38.8             +22.2            1
``port_word[2]``   +25.2       +26.6      1             +38.0             +22.6            1
``port_word[3]``   +17.8       +29.0      1             +36.5             +22.2            1
``port_word[4]``   +26.1       +24.8      1             +36.2             +23.1            1
``port_word[5]``   +26.3       +24.7      1             +39.4             +21.8            1
``port_word[6]``   +26.2       +24.4      1             +37.8             +22.1            1
``port_word[7]``   +26.3       +24.1      1             +39.4             +21.6            1
``port_word[8]``   +27.2       +23.4      1             +38.0             +22.6            1
``port_word[9]``   +26.9       +23.7      1             +38.6             +22.4            1
``port_word[10]``  +19.9       +25.5      1             +35.8             +23.3            1
``port_word[11]``  +20.6       +24.8      1             +38.4             +22.4            1
``port_word[12]``  +22.4       +23.1      1             +35.3             +22.7            1
``port_word[13]``  +23.1       +22.4      1             +38.1             +22.5            1
``port_word[14]``  +22.9       +22.7      1             +37.2             +21.6            1
``port_word[15]``  +23.7       +21.8      1             +36.6             +22.4            1
``port_word[16]``  +24.1       +21.5      1             +34.8             +22.8            1
``port_word[17]``  +24.4       +21.2      1             +40.4             +20.7            1
``port_word[18]``  +24.9       +20.7      1             +41.4             +20.1            1
``port_word[19]``  +24.8       +20.5      1             +33.5             +24.2            1
``port_word[20]``  +26.5       +19.1      1             +29.8             +25.9            1
``port_word[21]``  +26.7       +18.9      1             +29.9             +25.7            1
``port_word[22]``  +26.1       +19.3      1             +34.7             +23.5            1
``port_word[23]``  +27.8       +17.8      1             +35.0             +23.2            1
``port_word[24]``  +27.0       +18.5      1             +34.4             +23.2            1
``port_word[25]``  +26.6       +19.0      1             +34.1             +23.2            1
``port_word[26]``  +27.8       +17.8      1             +32.8             +23.6            1
``port_word[27]``  +27.0       +18.2      1             +30.3             +24.7            1
``ind_valid``      +22.2       +35.3      1             +27.1             +29.6            1
``skid_valid``     +30.0       +41.2      1             +61.6             +21.9            0
=================  ==========  =========  ============  ================  ===============  ==================

In ports-base the one buffer on the shared branch served every bit. Now each
bit carries its own, because with the slice against the pin every bit is
short: without its buffer a bit holds about 10 ps at FF, at the repair's
margin, and the buffer adds about 10 ps at FF and 23 ps at SS. The worst bit
now reads +27.1 ps of setup and every hold is +20.1 ps or more at FF, so
the window holds with room on both sides. Padding the bits that hold 8 to 10 ps
would give them up to 23 ps more setup, but the stage's margin of 10 ps is
the clock-tree stage's own setting and was left.

The cone needs no change of the RTL. The units-apart synthesis already
selects each bit with one gate, an AO32x1 with ``port_free`` on A1, its
complement on B2, the skid or head word on A2 and A3 and the held word on B1,
after one OR2 for ``port_free``. The trial's AND2 and AO21 on
``port_word[12]`` came from the synthesis of the whole block. An AO22 in
place of the AO32, whose A2 and A3 carry the same net, would drop one series
transistor from each bit. That is a choice of the synthesis's mapping, and it
was not tried.

The budget of the worst ``ind_ready`` path, in func at SS after the tree
(terms as in the specification, Port budgets):

=======================================  ==========
Term (ps)                                ports-626b
=======================================  ==========
Period less input delay and uncertainty  266.0
Setup of the register                    22.2
Late derate on the mean                  25.3
Early derate on the register             24.1
Offset from the mean                     0.2
Left for the path                        194.2
Path                                     167.1
Slack                                    27.1
=======================================  ==========

Macro inputs, both legs
-----------------------

The worst pin of each group after the tree (``make macro-legs``, all 1,524
pins), setup at SS and hold at FF, each in func (functional leg) and bist
(collar's leg).

===================  ===================  =======================  ======================  =============================  ============================
Macros               Pins                 Base setup, func / bist  Base hold, func / bist  ports-626b setup, func / bist  ports-626b hold, func / bist
===================  ===================  =======================  ======================  =============================  ============================
estimate banks       address and enables  +129.2 / +174.6          +21.8 / +21.1           +196.3 / +236.6                +19.7 / +18.9
estimate banks       data                 +172.5 / +75.6           +13.9 / +21.2           +144.6 / +141.7                +13.5 / +19.7
raw covariance       address and enables  +210.7 / +137.5          +25.5 / +24.7           +267.4 / +186.1                +28.5 / +26.4
raw covariance       data                 +322.2 / +49.2           +16.6 / +23.1           +266.5 / +124.3                +15.2 / +26.5
factored covariance  address and enables  +312.3 / +224.9          +24.4 / +25.5           +311.0 / +203.6                +23.8 / +22.1
factored covariance  data                 +278.6 / +55.5           +14.0 / +23.3           +227.6 / +123.1                +15.8 / +28.0
beta table           address and enables  +41.6 / +199.7           +34.6 / +34.7           +233.4 / +272.4                +23.9 / +22.5
beta table           data                 +306.2 / +172.4          +22.0 / +14.1           +305.4 / +209.1                +19.8 / +23.9
curve table          address and enables  +167.6 / +246.5          +24.7 / +26.8           +238.5 / +293.7                +21.0 / +20.4
curve table          data                 +315.8 / +264.0          +17.9 / +24.4           +312.5 / +212.0                +18.2 / +21.9
===================  ===================  =======================  ======================  =============================  ============================

Hold in bist at FF is read on every macro input pin, and no leg of any pin is
under +13.5 ps in any of the three runs. The collars' data legs gain most:
the raw covariance macros' worst bist setup went from +49.2 to +124.3 ps and
the factored ones' from +55.5 to +123.1 ps. In ports-626 the factored ones
still read +73.2 ps behind the setup repair's 41 buffers after the mux. The
beta table's address legs gain 191.8 ps in func, where 46 cells stood after
the mux. The estimate banks' data legs lose 27.9 ps in func, within their
margin of +144.6 ps.

What was not checked
====================

Routing, extraction, the hold ECO and sign-off were not run, so no figure
here is sign-off's, and the per-bit and macro-leg tables are to be read again
on the routed layout (``CLASSES_SPEF``, ``LEGS_SPEF``). The port registers'
offsets from the mean were read over the 306 port registers of ``clk`` in
func at SS and FF (10.1 ps at most, against the 31.3 ps that sign-off's
clocks check allows), not in bist.
Clock-path slew, the chain check beyond the stitch stage's report, the spare
reach, power and IR were not measured. The repair's placement of the hold
buffers beside the padded registers was not measured, only that the stage
reported no packed rows. The room step runs with the registers held in place,
so only their neighbours move. Each figure rests on one placement at 4
threads.

Henrietta-ATS interface specification
=====================================

Henrietta-ATS takes transform units from the intra predictor as four
valid/ready streams and sends each unit's quantized levels with side
information to the entropy coder. A request/acknowledge register port on
its own clock carries configuration, status and the memory BIST. This
document gives what is seen at the top ports, fully enough to verify from.
The function that turns a unit's samples into its levels is given in the
implementation plan, section Function.

Ports
-----

=================  ====  =====  ========  ===========================================
port               dir   width  clock     meaning
=================  ====  =====  ========  ===========================================
clk                in    1      --        pipe clock, 1.41 GHz
rst_n              in    1      async     pipe reset, active low
ip_desc_valid      in    1      clk       descriptor stream
ip_desc_ready      out   1      clk
ip_desc_data       in    16     clk       unit descriptor
ip_res_valid       in    1      clk       residual stream
ip_res_ready       out   1      clk
ip_res_data        in    44     clk       four 11-bit signed residual samples
ip_pred_valid      in    1      clk       prediction edge stream
ip_pred_ready      out   1      clk
ip_pred_data       in    40     clk       four 10-bit prediction samples
ip_tpl_valid       in    1      clk       template prediction stream
ip_tpl_ready       out   1      clk
ip_tpl_data        in    40     clk       four 10-bit template prediction samples
ec_valid           out   1      clk       level stream
ec_ready           in    1      clk
ec_levels          out   64     clk       four 16-bit signed levels
ec_side            out   16     clk       side information
reg_clk            in    1      --        register port clock, 200 MHz, asynchronous
reg_rst_n          in    1      async     register port reset, active low
reg_req            in    1      reg_clk   access request
reg_we             in    1      reg_clk   1 = write
reg_addr           in    8      reg_clk   register address
reg_wdata          in    32     reg_clk   write data
reg_ack            out   1      reg_clk   access acknowledge
reg_rdata          out   32     reg_clk   read data, valid while reg_ack is high
test_mode          in    1      --        scan test mode
scan_en            in    1      --        scan shift enable
scan_in            in    32     --        scan chain inputs
scan_out           out   32     --        scan chain outputs
=================  ====  =====  ========  ===========================================

In sample streams, sample i of a beat sits at bits [11i+10:11i] (residual)
or [10i+9:10i] (others). Level i of a beat sits at ``ec_levels[16i+15:16i]``.

Any low pulse of ``rst_n`` that its synchronizer samples gives the whole
reset sequence, however short the pulse. A pulse that covers one full
``clk`` period plus the setup and hold time of a flop is always sampled,
and a shorter one gives either the whole sequence or none. Edges below are
rising edges of ``clk``, counted from the first one at which ``rst_n`` is
sampled low or high. Any count below can be one edge later where a
synchronizer's first flop resolves late.

* Transfers at the 5th edge after ``rst_n`` falls and before it still
  belong to the traffic before the reset.
* From the 6th edge after the fall to the 21st edge after ``rst_n`` rises,
  every ready and ``ec_valid`` are low. The pipe enters reset at the 5th
  edge after the fall and leaves it at the 21st after the rise, at least
  17 cycles later.
* ``reg_ack`` is low from the 4th ``reg_clk`` edge after the pipe enters
  reset to the 3rd after it leaves it. An access performed before the
  reset can be acknowledged inside it, and a pipe reset that no
  ``reg_clk`` edge samples leaves ``reg_ack`` as it is.
* At the 22nd edge after ``rst_n`` rises the ports accept again. A
  descriptor offered then is taken at that edge as the first unit after the
  reset, and a register access raised then is served as usual.

A source or sink that restarts when ``rst_n`` rises therefore needs
``rst_n`` low for at least five cycles. After a shorter pulse it must count
the transfers up to the 5th edge after the fall as part of the traffic
before the reset, because the beats of the dropped units can still be
transferred until then.

Streams
-------

Each stream transfers a beat in a cycle in which its valid and ready are
both high at a rising edge of ``clk``. A source holds its beat until it is
taken. The streams carry no framing: the beat counts below, set by the
descriptor's size, delimit the units.

======================  ==============  ====================================================
stream                  beats a unit    order
======================  ==============  ====================================================
descriptor              1
residual                S*S/4           raster: row 0 beats 0 to S/4-1, then row 1, ...
prediction edge         2S-4            rows 0 to S-5: columns S-4 to S-1, one beat a row;
                                        then rows S-4 to S-1, S/4 beats each
template prediction     2S              above rows a = 0 to 3, S/4 beats each (columns
                                        left to right); then left rows 0 to S-1, one beat
                                        each holding left columns b = 0 to 3
level (output)          S*S/4           raster order of the levels
======================  ==============  ====================================================

Descriptor:

======  ==========================================================
bits    field
======  ==========================================================
0       size: 1 = 16x16, 0 = 8x8
9:1     x: column of the unit in 8-sample units (0 to 479)
13:10   y: row within the 128-row CTU in 8-row units
14      above available
15      left available
======  ==========================================================

A 16x16 unit has x and y even. Units arrive in z-order within each CTU and
CTUs in raster order. The unit just before a unit never shares a column
with it, also where units are left out.

Side information, the same on every beat of a unit except the flags:

======  ==========================================================
bits    field
======  ==========================================================
3:0     pairing 3*h + v (h, v: 0 DCT-II, 1 DST-VII, 2 DCT-VIII)
4       size: 1 = 16x16
12:5    last: raster index of the last nonzero level, 0 if none
13      first beat of the unit
14      last beat of the unit
15      0
======  ==========================================================

Sample beats of a unit are accepted only after the unit's descriptor. The
block holds two units in its input buffers; when both are taken, the
readies of the streams that have finished their unit fall until a unit
starts. Units leave in arrival order. Nothing limits how long a source may
wait between beats or how long ``ec_ready`` may stay low, and no input
beat is lost or reordered for either. While ``ec_ready`` is low the pipe
finishes the unit in flight and the next one, then stops.

Throughput
~~~~~~~~~~

With every input stream ready ahead of need and ``ec_ready`` high, the
first output beats of consecutive dependent 16x16 units are at most 370
cycles apart. The interval for dependent 8x8 units is measured and
reported but has no limit.

Register port
-------------

An access is a four-phase handshake. The requester sets ``reg_we``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``; it holds all four
until it sees ``reg_ack`` high. The block performs the access once, raises
``reg_ack`` with ``reg_rdata`` valid for a read, and holds both until the
requester lowers ``reg_req``. The block then lowers ``reg_ack``, and the
requester may start the next access once it has seen ``reg_ack`` low.
Address and data are captured when the request is first seen and are not
reset.

Register map
~~~~~~~~~~~~

Addresses not listed read 0 and ignore writes. Bits not listed in a
register read 0, and BIST_CONTROL reads 0.

=======  ===============  ====  ===========  ==============================================
address  name             type  reset        fields
=======  ===============  ====  ===========  ==============================================
0x00     ID               RO    0x41545301   identity
0x01     CONTROL          RW    0            bit 0 hold: no descriptor is accepted while
                                             set; bit 1 clear: write 1 to clear
                                             UNIT_COUNT, reads 0
0x02     QP               RW    32           bits 5:0; a write takes bits 5:0 and
                                             stores 51 for a value above 51
0x03     LAMBDA           RW    64           bits 15:0
0x04     UNIT_COUNT       RO    0            units whose last beat has left, wrapping
0x05     STATUS           RO    0x2          bit 0 busy: a unit is buffered or in flight;
                                             bit 1 empty: the input buffers hold no beat
                                             and no descriptor; bit 2 BIST running
0x08     BIST_CONTROL     WO    0            bit 0 start: write 1 to request a run
0x09     BIST_STATUS      RO    0            bit 0 running; bit 1 done: a run has
                                             completed since reset; bit 2 fail: the
                                             last run found a failing macro; bit 3
                                             refused: the last start was refused
0x0A     BIST_FAIL_LO     RO    0            fail bits of macros 0 to 31
0x0B     BIST_FAIL_HI     RO    0            fail bits of macros 32 to 35 in bits 3:0
0x0C     BIST_FIRST       RO    0            bit 31 valid; bits 21:16 first failing
                                             macro; bits 7:0 its address
0x0D     BIST_CYCLES      RO    0            cycles of the last completed run
=======  ===============  ====  ===========  ==============================================

Macro numbers are listed in the implementation plan, section Test.

Outcomes where requests meet
----------------------------

=========================================  ============================================
case                                       outcome
=========================================  ============================================
QP or LAMBDA written while units flow      Each unit uses the values latched when its
                                           descriptor was accepted. A write acknowledged
                                           before a descriptor is accepted applies to
                                           it; any later descriptor sees it too.
Back-to-back accesses                      Each access completes in order, because a
                                           new request is forwarded only after the
                                           acknowledge of the last one is seen low. A
                                           read after a write to the same register
                                           returns the value as stored (QP at most 51).
CONTROL write with clear set               UNIT_COUNT is cleared, and the same write
                                           sets hold from bit 0, so a clear with bit 0
                                           at 0 also releases hold.
UNIT_COUNT clear as a unit leaves          The clear wins, and a unit whose last beat
                                           leaves in the cycle in which the write is
                                           performed is not counted.
STATUS read while units flow               The value is that of the clk cycle in which
                                           the read is performed. The order against a
                                           unit taken or leaving at about that time is
                                           free.
CONTROL hold set while a unit flows        Units already accepted finish. A descriptor
                                           offered while the write is in progress may
                                           still be accepted, and none is accepted once
                                           reg_ack of the write has risen.
Descriptor while its level bank is busy    Accepted as soon as a unit context is free.
                                           The unit starts only when the level bank
                                           that it will use has sent its last beat, so
                                           with ec_ready low at most four units are
                                           taken and not yet out, and the loop stops
                                           until the bank drains.
BIST start while busy                      Refused: BIST_STATUS refused is set, running
                                           and done are unchanged, nothing else changes.
                                           Every ip ready is low for a few cycles while
                                           the controller looks; no accepted beat is
                                           lost.
BIST start while idle                      Every ip ready falls, the controller checks
                                           that no beat or descriptor was taken, runs
                                           March C- on all 36 macros, marks the input
                                           buffers and the template store empty, sets
                                           done (and fail if any macro failed) and
                                           raises the readies. A descriptor offered
                                           while it runs waits.
BIST start while BIST runs                 Ignored, from the first start until its run
                                           ends or it is refused.
Register write while BIST runs             Completes as usual. QP, LAMBDA and CONTROL
                                           take the new value, which applies to the
                                           descriptors taken after the run. A hold set
                                           during the run keeps every descriptor out
                                           after it.
BIST registers read while BIST runs        Completes as usual. A run clears done, fail
                                           and refused when it begins, so BIST_STATUS
                                           reads 0x1 and STATUS bit 2 is set.
                                           BIST_FAIL_LO and BIST_FAIL_HI read 0 until
                                           they take the run's bits, 10 cycles before
                                           done rises. BIST_FIRST is set at the first
                                           failing read, during the run. BIST_CYCLES
                                           holds the count of the last completed run.
                                           Every read that follows reg_ack of the start
                                           shows running or refused.
BIST select change                         Only the BIST controller changes the select,
                                           when a run begins and when it ends. For 10
                                           cycles after each change no SRAM is
                                           accessed, bist_valid is low and every ip
                                           ready stays low. Every macro's sticky fail
                                           bit clears when the select rises.
scan_en or test_mode raised in traffic     Not allowed. While scan_en is high every
                                           flop takes its scan input and every clock
                                           gate is open, and test_mode moves the
                                           register port onto clk through a mux that
                                           can clip a clock pulse. The state of the
                                           pipe and of the registers is lost, and both
                                           resets must be applied with both inputs low
                                           before traffic resumes.
rst_n during a BIST run                    The run stops, and the select returns to the
                                           functional side with the reset. After the
                                           reset BIST_STATUS and the fail registers
                                           read 0, and the input buffers and the
                                           template store are empty. A result needs a
                                           new start.
Descriptor offered as a reset ends         It waits while the readies are low and is
                                           taken at the first edge at which
                                           ip_desc_ready is high, when every level is
                                           out of reset. It is the first unit after the
                                           reset.
reg_req high while reg_rst_n is low        reg_ack is low from the edge given under
                                           reg_rst_n alone. The access is performed
                                           once after reg_rst_n rises, also where it
                                           was performed before the reset, and reg_ack
                                           then rises as usual.
rst_n alone                                Every unit in flight is dropped, the input
                                           buffers and all registers are cleared and
                                           the template store is marked empty. Every
                                           ready and ec_valid is low while the pipe is
                                           in reset, and reg_ack follows on reg_clk,
                                           with the timing given under Ports. The
                                           sources and the entropy coder restart at a
                                           unit boundary with the reset. A later unit
                                           whose descriptor marks a neighbour
                                           available but whose neighbour has not been
                                           written back since the reset treats it as
                                           unavailable.
rst_n while reg_ack is high                The access has completed and is not
                                           repeated. reg_ack is low on the reg_clk
                                           edges given under Ports and then high again
                                           if reg_req is still high, until reg_req
                                           falls.
rst_n during an access not yet taken       The access waits and is performed once the
                                           pipe is out of reset.
reg_rst_n alone                            The clk side is untouched. An access the clk
                                           side had already taken completes there, and
                                           any other is dropped. A written register
                                           then holds either its old or its new value,
                                           never a mix. An acknowledge up to the 3rd
                                           reg_clk edge after reg_rst_n falls belongs
                                           to the access before the reset, and reg_ack
                                           is low from the 4th, counted as under
                                           Ports. A requester that restarts with
                                           reg_rst_n lowers reg_req when reg_rst_n
                                           falls and raises a new request no earlier
                                           than the 5th edge.
Access in the first cycle after a reset    Served as usual.
=========================================  ============================================

The testbench makes these cases happen in the runs below, whose plusargs
are given in the implementation plan, section Testbench. The other cases
follow from the RTL, and no bench run makes them happen: a register write
or a second start while BIST runs, a UNIT_COUNT clear in the cycle in which
a unit leaves, ``reg_req`` held through ``reg_rst_n``, and ``scan_en`` or
``test_mode`` raised in traffic.

============  =================================================================
run           cases
============  =================================================================
qp_lambda     QP or LAMBDA written while units flow
regmap        back-to-back accesses, CONTROL write with clear set, CONTROL hold
              set while a unit flows, STATUS read while units flow
backpressure  descriptor while its level bank is busy
bist          BIST start while busy, while idle and racing a unit's release,
              BIST registers read while BIST runs
reset         rst_n alone, rst_n while reg_ack is high, rst_n during an access
              not yet taken, rst_n during a BIST run, descriptor offered as a
              reset ends, access in the first cycle after a reset, rst_n
              pulses of 1, 2, 4 and 15 cycles
regreset      reg_rst_n alone, access in the first cycle after it
every run     BIST select change, by the settling assertion in every SRAM
              wrapper
============  =================================================================

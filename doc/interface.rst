==================================
Dunlin-UFD interface description
==================================

1 Top ports
===========

The ports of ``dunlin_ufd`` are listed below by interface. Every input is sampled and every
output changes on the rising edge of its clock.

=================  ====  =====  =====  =========  ==============================================
Port               Dir   Width  Clock  Edge       Function
=================  ====  =====  =====  =========  ==============================================
clk                in    1             SW corner  Decoder clock, 900 MHz
rst_n              in    1      clk    west       Decoder reset, active low, synchronous
pclk               in    1             west       APB clock, 100 MHz, asynchronous to clk
presetn            in    1      pclk   west       APB reset, active low, synchronous
apb_psel           in    1      pclk   west       APB select
apb_penable        in    1      pclk   west       APB enable
apb_pwrite         in    1      pclk   west       APB write
apb_paddr          in    12     pclk   west       APB byte address
apb_pwdata         in    32     pclk   west       APB write data
apb_prdata         out   32     pclk   west       APB read data
apb_pready         out   1      pclk   west       APB ready
apb_pslverr        out   1      pclk   west       APB error
syn_valid          in    1      clk    west       Syndrome round valid
syn_data           in    96     clk    west       Round index [95:84], checks [83:0]
syn_ready          out   1      clk    west       Syndrome round taken when valid and ready
cor_valid          out   1      clk    east       Correction or trailer word valid
cor_data           out   32     clk    east       Correction or trailer word
cor_ready          in    1      clk    east       Word taken when valid and ready
scan_en            in    1             west       Scan shift enable
scan_in            in    36            west       Scan chain inputs
scan_out           out   36            east       Scan chain outputs
=================  ====  =====  =====  =========  ==============================================

Scan chains 0 to 31 are the tile chains (chain ``4*t + j`` is chain ``j`` of tile ``t``).
Chains 32 to 35 belong to the top, and chain 35 holds the pclk registers.

2 Words
=======

2.1 Syndrome round
------------------

A syndrome round is one transfer on ``syn_``. Bits [83:0] are the check values, bit
``7*b + k`` for check ``(b, k)``. Bits [95:84] are the round index, which counts rounds
modulo 4,096. The first round taken after a clk reset or after decoding is enabled sets
the expected index, and every later round is expected at the previous index plus 1.

2.2 Correction and trailer words
--------------------------------

Every word on ``cor_`` is a correction or a trailer, as listed below. Bits not listed are 0.

==========  ===========  ========================================================
Word        Bits         Field
==========  ===========  ========================================================
correction  [31:30]      ``2'b01``
            [29:22]      window number, modulo 256
            [10:8]       round of the corrected edge, 0 to 3
            [7:0]        data qubit, 0 to 168
trailer     [31:30]      ``2'b10``
            [29:22]      window number, modulo 256
            [21:12]      number of correction words in the window
            [11:0]       growth steps of the window, saturating at 4,095
==========  ===========  ========================================================

The window number is 0 for the first window after a clk reset. It counts every window
since that reset, and enabling decoding does not reset it. The corrections of a window
come before its trailer, in a free order, and no word is lost or repeated under
back-pressure.

3 Tile ports
============

3.1 Port list
-------------

The ports of ``dunlin_tile`` are listed below. All face the spine. Outputs are driven by
flip-flops and inputs are taken into flip-flops before use.

====================  ====  =====  ========================================================
Port                  Dir   Width  Function
====================  ====  =====  ========================================================
clk                   in    1      Gated decoder clock
rst_n                 in    1      Tile reset, active low, synchronous
tile_id               in    3      ``{h, c[1:0]}``, tied in the top
cmd_valid             in    1      Command valid for one cycle
cmd_op                in    4      Command code (3.2)
cmd_data              in    64     Command data
msg_out_req_valid     out   1      Request to the crossbar
msg_out_req_data      out   48     Request message
msg_out_req_credit    in    1      One request buffer freed in the crossbar
msg_out_rsp_valid     out   1      Response to the crossbar
msg_out_rsp_data      out   48     Response message
msg_out_rsp_credit    in    1      One response buffer freed in the crossbar
msg_out_ntc_valid     out   1      Notice to the crossbar
msg_out_ntc_root      out   9      Root named by the notice
msg_out_ntc_credit    in    1      One notice buffer freed in the crossbar
msg_in_req_valid      in    1      Request from the crossbar
msg_in_req_data       in    48     Request message
msg_in_req_credit     out   1      One request buffer freed in the tile
msg_in_rsp_valid      in    1      Response from the crossbar
msg_in_rsp_data       in    48     Response message
msg_in_rsp_credit     out   1      One response buffer freed in the tile
msg_in_ntc_valid      in    1      Broadcast notice
msg_in_ntc_root       in    9      Root named by the notice
rpt_valid             out   1      Report word valid
rpt_data              out   32     Report word (3.4)
rpt_credit            in    1      One report buffer freed in the collector
sts_busy              out   1      Work or messages in the tile
sts_odd               out   1      A local vertex grows
sts_flag              out   1      Result of the last command (3.2)
nbr_w_out             out   28     To the west neighbour (3.3)
nbr_w_in              in    28     From the west neighbour
nbr_e_out             out   28     To the east neighbour
nbr_e_in              in    28     From the east neighbour
nbr_x_out             out   21     To the tile across the spine
nbr_x_in              in    21     From the tile across the spine
scan_en               in    1      Scan shift enable
scan_in               in    4      Scan chain inputs
scan_out              out   4      Scan chain outputs
====================  ====  =====  ========================================================

Every sender starts with 4 credits after its reset, one for each buffer entry of the
receiver, and sends only while it holds a credit. The crossbar's buffers and credits of a
tile port are cleared with that tile's reset.

3.2 Commands and status
-----------------------

The window controller sends the commands below, each as one cycle of ``cmd_valid``. It sends
every command to all eight tiles at once, except WEIGHT, which goes to the addressed tile
alone. The data of LOAD differs from tile to tile.

====  =========  =====================================  =========================
Code  Command    Data                                   sts_flag after it
====  =========  =====================================  =========================
1     LOAD       [41:0] defect of local vertex v        0
2     WEIGHT     [36:32] weight word w, [31:0] weights  0
3     GROW       [0] first step                         an edge became full
4     FIND       none                                   0
5     UNION      none                                   an edge is still pending
6     ADD        none                                   0
7     REFRESH    none                                   0
8     BFS_INIT   none                                   0
9     BFS        [8:0] level L                          a vertex joined level L
10    PEEL_INIT  none                                   0
11    PEEL       [8:0] level L                          0
12    REPORT     none                                   0
====  =========  =====================================  =========================

WEIGHT word ``w`` (0 to 18) sets the weights of local edges ``8*w`` to ``8*w + 7``, edge
``8*w + i`` from bits ``[4*i+3:4*i]``. Bits for edge numbers above 145 are ignored.

``sts_busy`` is high from the cycle after a command reaches the tile's input register
until its work is done, and while the tile holds a message, has a request outstanding or
has report words to send. ``sts_odd`` is high while a local vertex grows. ``sts_flag``
holds its value until the next command.

3.3 Neighbour buses
-------------------

The buses carry flags of the seam vertices (3.4 of the specification). Each tile has a bus
mode, set to grow by LOAD, to search by BFS_INIT and to peel by PEEL_INIT. On the east and
west buses, seam index ``n = 7*lr + k`` names the vertex ``(lr, 0, k)`` of the tile east of
the seam. Its west neighbour through E1 is ``(lr, 2, k-1)`` of the west tile when that
tile's column group c is even and ``(lr, 2, k+1)`` when c is odd (2.2 of the specification),
written ``(lr, 2, w)`` below. Where w lies outside 0 to 6, no E1 ends at ``(lr, 0, k)`` and
bit ``[2*n+1]`` is 0 in every mode. Pair ``[2*n+1:2*n]`` of the buses is defined below. "Level
L-1" is the last level set by BFS_INIT or BFS, and a "child with parity 1" is a vertex of the
level just peeled.

=============================  ======  ==================================================
Bus (sender)                   Mode    Bits [2*n], [2*n+1]
=============================  ======  ==================================================
nbr_e_out (west owner)         grow    0, 0
                               search  E0 of (lr, 2, k) full and (lr, 2, k) in level
                                       L-1; E1 of (lr, 2, w) full and (lr, 2, w) in
                                       level L-1
                               peel    (lr, 2, k) a child through E0 with parity 1;
                                       (lr, 2, w) a child through E1 with parity 1
nbr_w_out (east tile)          grow    grow flag of (lr, 0, k); 0
                               search  (lr, 0, k) in level L-1; 0
                               peel    (lr, 0, k) a child through rank 3 with parity 1;
                                       (lr, 0, k) a child through rank 2 with parity 1
=============================  ======  ==================================================

On the spine buses, index ``n = 7*cc + k`` names the vertex ``(0, cc, k)`` of the north
tile and its partner ``(1, cc, k)`` in the south tile.

=============================  ======  ==================================================
Bus (sender)                   Mode    Bit [n]
=============================  ======  ==================================================
nbr_x_out (south tile)         grow    0
                               search  T of (1, cc, k) full and (1, cc, k) in level L-1
                               peel    (1, cc, k) a child through T with parity 1
nbr_x_out (north tile)         grow    grow flag of (0, cc, k)
                               search  (0, cc, k) in level L-1
                               peel    (0, cc, k) a child through rank 4 with parity 1
=============================  ======  ==================================================

In the top, every bus passes one register. ``nbr_w_in`` of a tile is the ``nbr_e_out`` of
the tile to its west, and ``nbr_e_in`` the ``nbr_w_out`` of the tile to its east. Tiles
with c = 0 get 0 on ``nbr_w_in`` and tiles with c = 3 get 0 on ``nbr_e_in``. ``nbr_x_in``
of each tile is the ``nbr_x_out`` of its partner across the spine.

3.4 Report words
----------------

A tile reports every corrected spatial edge as ``rpt_data[31:30] = 2'b01`` with its round
in [10:8] and data qubit in [7:0]. A north tile reports every corrected T edge of round 3 as
``rpt_data[31:30] = 2'b11`` with the check index ``7*b + k`` in [6:0]. The collector adds
the window number to corrections and passes the carry words to the window controller.

4 Messages
==========

A crossbar message has 48 bits: type [47:45], destination tile [44:42], source tile [41:39]
and payload [38:0]. Type bit 2 is the class, 0 for requests and 1 for responses. The
payloads are listed below, and unused bits are 0.

====  =====  ============================================================================
Type  Name   Payload
====  =====  ============================================================================
0     RD     [8:0] vertex
1     LINK   [17:9] loser, [8:0] winner
4     PTR    [38:30] vertex, [29:21] pointer, [20] root, and when root is 1: [19:11] size,
             [10] parity, [9] neutral, [8:0] lowest id
5     LACK   [0] granted
6     ADD    [38:30] root, [19:11] size, [10] parity, [9] neutral, [8:0] lowest id
====  =====  ============================================================================

A tile answers every request with one response to its source, and never forwards one. The
crossbar routes requests and responses by destination and broadcasts every notice to all
eight tiles, one notice per cycle, round-robin over the tiles.

5 Registers
===========

5.1 Map
-------

The APB registers are listed below. Addresses are byte addresses of 32-bit words. Every
register lives in the clk domain, so every access crosses into clk and back. An address
that is not listed ends with PSLVERR and has no effect.

=========  ============  ======  ===========  ==================================================
Address    Name          Access  Reset        Fields
=========  ============  ======  ===========  ==================================================
0x000      ID            RO      0x44554601   Block identifier and version
0x004      CTRL          RW      0x0          [0] DECODE_EN
0x008      POWER         RW      0x3          [0] ISO, [1] TRST, [2] TCLK_EN
0x00C      STATUS        RO/W1C  0x0          [0] BUSY, [1] BUFFER_FULL, [2] INDEX_ERROR (W1C)
0x010      WINDOWS       RO      0x0          Windows completed, modulo 2^32, counted when a
                                              trailer enters the output buffer
0x014      LAST_CYCLES   RO      0x0          clk cycles from the cycle that issues LOAD to
                                              the cycle in which the trailer enters the
                                              output buffer
0x018      MAX_CYCLES    RO/WC   0x0          Largest LAST_CYCLES since reset, cleared by a write
0x01C      ROUND_INDEX   RO      0x0          [11:0] next expected round index
0x020      INDEX_GAPS    RO      0x0          Rounds taken with an unexpected index
0x400      WEIGHT        WO      2 per edge   Tile t, word w at ``0x400 + 0x80*t + 4*w``
=========  ============  ======  ===========  ==================================================

The WEIGHT words (w from 0 to 18) hold the weights of eight local edges each, as the WEIGHT
command carries them (3.2), and read as 0. A write to a read-only register ends OKAY and
has no effect. An address that is not a multiple of 4, or a WEIGHT word from 19 to 31,
ends with PSLVERR. Bits outside the listed fields read as 0 and are ignored on write. A
write to STATUS clears INDEX_ERROR where bit 2 is 1, and any write to
MAX_CYCLES clears it. INDEX_GAPS wraps at 2^32. A write that changes DECODE_EN from 0 to 1
sets it, and ROUND_INDEX then reads 0 until the next round is taken. WINDOWS and
INDEX_GAPS are cleared only by a clk reset. BUSY is high from the load of a window until its
trailer has entered the output buffer. BUFFER_FULL is high while both halves of the round
buffer are full.

Outside resets a transfer ends within 8 pclk cycles of its setup edge, or after presetn of
the later of that edge and the end that a write cut by presetn would have had, and a WEIGHT
write within 10 pclk cycles of its setup edge or of the trailer that it waits for.

5.2 POWER states
----------------

The POWER register holds the states below. "On" is ISO = 0, TRST = 0, TCLK_EN = 1.

=======================  =====  ======  =========  =====================================
State                    ISO    TRST    TCLK_EN    Use
=======================  =====  ======  =========  =====================================
array off (reset value)  1      1       0          Rail may be off
clock on, in reset       1      1       1          Power-up and power-down step
out of reset, isolated   1      0       1          Power-up and power-down step
on                       0      0       1          Decoding
=======================  =====  ======  =========  =====================================

In the on state each tile's clock also stops while the tile has no work, and starts again
in time for the next command, message, credit or neighbour-bus change, so the state is
the same to software (Dunlin-UFD specification, section 8.5). In the other states the
tile clocks follow TCLK_EN.

6 Outcomes where requests meet
==============================

The outcome is defined below wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - WEIGHT write while a window is decoded
     - PREADY stays low until the window's trailer has entered the output buffer. The
       weights are then applied before the next LOAD and the write ends OKAY.
   * - WEIGHT write while POWER is not on
     - Ends at once with PSLVERR and has no effect, also right after a clk reset.
   * - WEIGHT write while on and no window is decoded
     - Applied at once, ends OKAY.
   * - CTRL write that clears DECODE_EN during a window
     - Ends OKAY. No new window starts, and the window in decode completes and is
       reported. A window whose last round is taken from 32 clk cycles before the
       write's setup edge on may start or wait, in a free order. A window that waits is
       discarded when DECODE_EN is set again.
   * - CTRL write that sets DECODE_EN while POWER is not on
     - Ends with PSLVERR and has no effect.
   * - CTRL write that sets DECODE_EN
     - Buffered rounds are discarded, the difference reference and the carry are
       cleared, and the next round taken starts a new window. No LOAD starts in the
       cycle of the write, and the carry of a window still in decode is dropped.
   * - POWER write while DECODE_EN or BUSY is set
     - Ends with PSLVERR and has no effect.
   * - APB transfer during a clk reset
     - Ends with PSLVERR, also for a transfer that starts within 4 pclk cycles after
       ``rst_n`` rises. A transfer whose access clk finished before ``rst_n`` fell may end
       OKAY, at most 4 pclk cycles after it fell, and a read that ends OKAY returns the
       register's value. Every such transfer ends within 6 pclk cycles of the later of
       its setup edge and the fall of ``rst_n``. A transfer that starts 5 or more pclk
       cycles after ``rst_n`` rises is served as usual.
   * - APB transfer during ``presetn``
     - PREADY is low from the fourth rising pclk edge of ``presetn``. A write in progress
       when ``presetn`` falls either completes in clk or is dropped, and one whose setup
       edge comes at the third rising pclk edge of ``presetn`` or later is dropped.
   * - STATUS write that clears INDEX_ERROR and a round with an unexpected index
     - A round with an unexpected index taken after the write has ended leaves
       INDEX_ERROR set. For a round taken during the write the order is free.
   * - Syndrome round while DECODE_EN is clear or in reset
     - ``syn_ready`` is low.
   * - Syndrome rounds faster than decoding
     - Taken while half of the round buffer is free, then ``syn_ready`` is low.
   * - Round index not the expected one
     - Taken and decoded as usual. INDEX_ERROR is set, INDEX_GAPS counts it, and the
       round index plus 1 is expected next.
   * - ``cor_ready`` held low
     - The 32-entry output buffer fills, then the tile reports wait, the window does
       not end, and the round buffer fills. No word is lost or repeated.
   * - A find reads a pointer that a link writes in the same cycle
     - The read returns the old pointer. A link that then names a root that is no
       longer a root is refused and retried in the next union round.
   * - Two links on one root in one cycle
     - The arbiter grants one, round-robin between the tile's engine and the
       crossbar. The other is taken in the next cycle and refused.
   * - Several adds on one root
     - Applied one per cycle in a free order. The sum does not depend on the order.
   * - Several notices in one cycle
     - Broadcast one per cycle, round-robin over tiles.
   * - A message to a crossbar port whose tile is in reset
     - Taken from the buffer and discarded.

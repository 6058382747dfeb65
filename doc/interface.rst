==========================
txdsp Interface Definition
==========================

txdsp takes 48 Gray-coded PAM4 symbols from the PCS in every transmit clock
cycle and drives 48 eight-bit codes to the DAC of the analog macro. A 32-bit
packet link on its own clock carries back-channel error reports, register
writes, register reads and capture readback. This document states what is
seen at the ports and in the registers, and is the reference for the
testbench and the reference model.

1 Ports
=======

The block has the ports below. Bit 0 of a bus is its least significant bit.

=================  =====  =====  ========  ==============================================
Port               Dir    Width  Clock     Function
=================  =====  =====  ========  ==============================================
tx_clk             in     1                transmit clock, 1.107 GHz (903.3 ps)
tx_rst_n           in     1      async     transmit-domain reset, active low
pcs_sym            in     96     tx_clk    48 Gray-coded symbols, symbol n in bits 2n+1:2n
pcs_valid          in     1      tx_clk    pcs_sym holds a valid word
dac_code           out    384    tx_clk    48 codes, code n in bits 8n+7:8n
link_clk           in     1                packet-link clock, 312.5 MHz (3.2 ns)
link_rst_n         in     1      async     link-domain reset, active low
link_in_data       in     32     link_clk  inbound packet word
link_in_valid      in     1      link_clk  inbound word is valid
link_in_ready      out    1      link_clk  the block accepts the inbound word
link_out_data      out    32     link_clk  outbound packet word
link_out_valid     out    1      link_clk  outbound word is valid
link_out_ready     in     1      link_clk  the host accepts the outbound word
scan_en            in     1                scan shift enable, clock gate test enable
scan_mode          in     1                test mode, reset pins act directly
scan_in            in     8                scan chain inputs
scan_out           out    8                scan chain outputs
=================  =====  =====  ========  ==============================================

Symbol 0 and code 0 are first in time on the line. tx_clk and link_clk are
asynchronous to each other. In functional operation scan_en and scan_mode are
0. All inputs are sampled and all outputs change on the rising clock edge,
except that link_in_ready and link_out_valid fall as soon as link_rst_n
falls (section 6).

2 Transmit Datapath
===================

2.1 Symbols and levels
----------------------

A PAM4 symbol is Gray coded. The table below gives the level index x of each
symbol and the amplitude of each level index.

=============  ===========  =========
Symbol bits    Level x      Amplitude
=============  ===========  =========
00             0            -3
01             1            -1
11             2            +1
10             3            +3
=============  ===========  =========

A word whose pcs_valid is 0 enters as 48 symbols of 00, and it is precoded,
equalized, sent and recorded in the symbol history like any other word.

2.2 Precoder
------------

The precoder computes y(n) = (x(n) - y(n-1)) mod 4 for the 48 symbols of a
word in order, where y(-1) is y(47) of the previous word. After a transmit
reset the previous level is 0, and every word before word 0 (section 2.5)
counts as 48 levels of 0.

2.3 Equalizer
-------------

The FFE has TAPS taps (even, 6 to 10, 6 in this design). Tap k uses the level
at position n+1-k, so tap 0 is the pre-cursor and tap 1 the main cursor.
Positions outside 0 to 47 fall in the next or the previous word. The
amplitude at tap k is a_k = 2y - 3.

The configured form of the equalizer is a pair of coefficients for each tap,
f(1, k) for inner levels (amplitude 1) and f(3, k) for outer levels
(amplitude 3). They are 10-bit two's complement numbers in quarter-code units.
Taps 2j and 2j+1 share table j. Its eight stored entries are

::

    S_j(e) = sat( f(|a|, 2j) + sign(b) * f(|b|, 2j+1) )

for e = 4u + v, with a = +1 when u = 0 and a = +3 when u = 1, and b the
amplitude of level index v. The function sat clips to -512 and +511. For a
tap pair with level indices ya at tap 2j and yb at tap 2j+1, the table output
is S_j(4 ya[0] + yb) when ya[1] is 1, and the one's complement
~S_j(4 (1 - ya[0]) + (3 - yb)) when ya[1] is 0. The outputs of all TAPS/2
tables are added without overflow.

2.4 Nonlinear correction and DAC code
-------------------------------------

Each DAC slice s (the positions with n mod 8 = s) has 16 offsets. Offset
(s, t) applies to a position of slice s whose transition index is
t = 4 y(n-1) + y(n). An offset is a 6-bit two's complement number of codes.

The code is formed from v = sum of the table outputs + 4 * offset. The two
least significant bits of v are dropped (floor(v / 4)), the result is
saturated to -128 and +127, and the DAC code is that value plus 128 (offset
binary, so 0x80 is mid-scale).

After a transmit reset every coefficient, table entry and offset is 0. The
rules above still apply, and the one's complement half of a zero table is -1,
so a stream of idle words drives 0x7F in every position (TAPS = 6) until
coefficients or offsets are written.

2.5 Words, tags and latency
---------------------------

Word 0 is the word on pcs_sym and pcs_valid at the fourth rising edge of
tx_clk after tx_rst_n rises, and the words that follow are numbered in
order, one each cycle. The count assumes that tx_rst_n rises at least a
setup time before the first of these edges, because the pin is sampled by a
synchronizer. The tag of word k is k mod 256. Inputs at the first
three edges after tx_rst_n rises are ignored, because the logic is still in
reset.

The code of a word appears on dac_code exactly 6 cycles after the word is
sampled at pcs_sym, and holds for one cycle. The datapath never stalls, so
48 symbols are taken and 48 codes are driven in every cycle.

3 Packet Link
=============

3.1 Handshake
-------------

A word moves on link_in when link_in_valid and link_in_ready are both 1 at a
rising edge of link_clk, and on link_out when link_out_valid and
link_out_ready are both 1. A valid word and its data stay unchanged until
they move. link_in_ready does not depend on link_in_valid or link_in_data.
Every packet is one word.

link_in_ready is 1 while the link port is open (section 6) and each of the
three inbound queues (reports, writes and reads) has room. The report queue
drains faster than the link can fill it, so a stream of reports alone keeps
link_in_ready at 1, except during the accumulator clear after a transmit
reset. The read queue fills while link_out is held off, and
link_in_ready then stays 0 until responses move again.

3.2 Inbound packets
-------------------

Bits 31:28 of an inbound word give its kind, as the table below lists. A
word of any other kind is accepted and discarded.

======  =============  ====================================================
31:28   Packet         Fields
======  =============  ====================================================
0x1     REPORT         27:20 tag, 19:14 position, 13 error sign (1 = negative)
0x2     WRITE          27:16 register address, 15:0 data
0x3     READ           27:16 register address
0x4     CAPTURE READ   27:20 capture entry, 19:16 segment (0 to 15)
======  =============  ====================================================

Bits not listed are ignored.

3.3 Outbound packets
--------------------

Each READ and each CAPTURE READ is answered by one outbound word, in the
order in which the requests were accepted. While responses are waiting and
link_out_ready stays 1, link_out_valid stays 1, so one response moves in
every link_clk cycle. The responses are listed below.

======  ==============  ===================================================
31:28   Response        Fields
======  ==============  ===================================================
0x3     READ DATA       27:16 register address, 15:0 data
0x4     CAPTURE DATA    27:24 segment, 23:0 codes 3g+2, 3g+1, 3g (code 3g in 7:0)
0x5     CAPTURE BUSY    27:24 segment, 23:0 zero
======  ==============  ===================================================

A CAPTURE READ is answered with CAPTURE DATA only while the capture buffer
is stopped (section 5), and with CAPTURE BUSY otherwise.

3.4 Ordering
------------

WRITE, READ and CAPTURE READ packets take effect in the order in which they
were accepted, so a READ that follows a WRITE returns the written value.
This holds while READs wait for room on link_out, because a WRITE accepted
after them waits too. A CAPTURE READ accepted before an ARM therefore
returns the stopped capture. Reports travel on their own queue, and their
order against the other packets is free.

4 Adaptation
============

4.1 Reports
-----------

A report names a word by its tag, a position p (0 to 47) in that word and the
sign e of the receiver's error at that symbol (e = +1 when bit 13 is 0, and -1
when it is 1). The adaptation engine takes one report every second cycle.

The engine reads the levels of the named word around p from the symbol
history in a read cycle. Read cycles are the cycles in which the word in the
DAC register has an odd tag T. The tag gives the age of a report only modulo
256, so the engine takes as the age A the one value from 7 to 262 for which
A mod 256 = (T - tag) mod 256. Bits 7:0 of LAST_AGE hold A mod 256. A report
is accepted when all of these hold:

- the position is 47 or less,
- 9 <= A <= 262,
- A <= N - 1, where N is the number of words sent since the transmit reset
  (the word in the DAC register is word N),

and dropped otherwise. The range follows from the history, which holds
words N-263 to N-8 in a read cycle, while a report needs the words before
and after its own. A dropped report changes nothing but the dropped count and LAST_AGE.

The age of a report at link_in is the number of the word in the DAC register
at the rising edge of link_clk at which the report moves, less the number of
the named word. From that edge to the read cycle N grows by 3 to 6 while no
earlier report is waiting, and by up to 2 more for each earlier report still
waiting. The table below gives the outcome by the age at link_in for a
report at position 47 or less, with no earlier report waiting and N above
262.

====================  ==================================================
Age at link_in        Outcome
====================  ==================================================
6 to 256              accepted and matched to the named word
4, 5, 257 and 258     accepted and matched to the named word, or dropped
3 or less             can be matched to an earlier word with the same tag
259 or more           can be matched to a later word with the same tag
====================  ==================================================

The block cannot detect a report matched to another word. A report that
reaches the engine less than 7 cycles after its word reads as an age of 256
or more, and one that reaches it more than 264 cycles after its word reads
as an age 256 below its own. After a transmit reset the engine takes no
report until it has cleared the accumulators (128 cycles), and reports wait
in their queue meanwhile.

4.2 Tap adaptation
------------------

When tap adaptation is enabled (CONTROL bit 0), every accepted report steps
one coefficient of every tap. For tap k the level at position p+1-k of the
named word gives the amplitude a_k, and ``f(|a_k|, k)`` moves by ``-e * sign(a_k)``.

A step is held when it would move the coefficient, or any stored entry that
the coefficient feeds, upward while that value is +511 or more, or downward
while it is -512 or less. Entries are taken unsaturated and computed from the
coefficients before the report, so a step back toward the range is always
taken. f(m, 2j) adds to the
four entries of table j with ``|a| = m``, and f(m, 2j+1) adds to the four with
``|b| = m``, with the sign of b. All steps of one report are decided from the
coefficients before that report.

After any coefficient changes, by a step or by a WRITE, the table engine
recomputes the stored entries (8 cycles) and then loads every live copy on
one clock edge, so that every word is equalized with one set of tables.
Changes that arrive during a recompute are taken by the next one. A word
that is in the FFE when the tables are loaded can be equalized with either
set.

4.3 Offset adaptation
---------------------

There are two banks of 128 accumulators, one for each slice s and transition
t (entry 16s + t). When offset adaptation is enabled (CONTROL bit 1), every
accepted report adds e to the accumulator of its position in the active
bank, where the slice is p mod 8 and the transition uses the level before p
(in the previous word for p = 0). Accumulators saturate at -32768 and +32767.

Accepted reports with offset adaptation enabled are counted. When the count
reaches or passes SWAP_COUNT (not 0), also through a WRITE that lowers
SWAP_COUNT, the banks swap and the count restarts at 0 when
the swap takes place. The bank
that has just become inactive is then drained in 256 cycles. For each entry
the offset moves one code against the sign of its sum (down for a positive
sum, up for a negative one, not at all for zero), it saturates at -32 and
+31, and the entry is cleared. A swap that falls due during a drain waits
until the drain ends, and reports that are accepted meanwhile go into the
active bank.

After every transmit reset both banks are cleared before any report is
taken, and bank 0 is active.

5 Capture Buffer
================

The capture buffer stores the codes of 256 words. ARM starts it, and every
word that passes dac_code is then written at the entry equal to its tag. A
TRIGGER while armed stops it after CAPTURE_POST more words, so the last word
written has the tag of the trigger word plus CAPTURE_POST. The trigger word
is the one on dac_code when the trigger takes effect, and the first word
written after an ARM is the one on dac_code in the cycle after the ARM takes
effect. Either takes effect at least 2 transmit cycles after its WRITE moves
on link_in, and at most 16 after that or after the response to the last READ
or CAPTURE READ accepted before it leaves link_out, whichever is later,
unless a reset discards it (section 6). CAPTURE_LAST then holds the tag of the last word written,
and the buffer is stopped. The buffer reads as armed until that last word
has reached its SRAM, at most 4 cycles after it left dac_code, and then as
stopped. A WRITE with both bits set arms the buffer and ignores the
trigger. While armed, a second TRIGGER is ignored, and an ARM starts a new
capture and cancels its trigger. The trigger takes CAPTURE_POST as it stands
when it takes effect, and CAPTURE_LAST changes only when a capture stops.

Entries read back only while the buffer is stopped. Segment g of an entry
holds codes 3g, 3g+1 and 3g+2. A TRIGGER while not armed is ignored, so a
trigger during readback changes nothing. An ARM during readback starts a new
capture, and the reads that follow it are answered with CAPTURE BUSY. After
a transmit reset the buffer is idle (neither armed nor stopped).

6 Resets and Port Closing
=========================

Each domain has its own reset pin, which passes through a three-stage
synchronizer. tx_rst_n must be held low for at least 33 tx_clk cycles
(29.8 ns) and link_rst_n for at least 8 link_clk cycles, and both clocks
must run during either reset. Outside a reset either clock may stop, and
words and responses wait while it is stopped. In scan mode the pins act on
the logic directly.

A transmit reset alone clears the precoder state, the coefficients, tables
and offsets, the registers, the counters and the capture state, and starts
the accumulator clear. A link reset alone clears the link-side logic only.
Either reset closes the link port. While it is closed link_in_ready and
link_out_valid are 0, and every word accepted on link_in but not yet taken
by the transmit domain, and every response not yet sent, is discarded. No
word that was queued before the close appears on link_out after it.

The port closes within 5 rising edges of link_clk after tx_rst_n falls,
counted up to the first edge after which link_in_ready and link_out_valid
are both 0. The count holds when every synchronizer passes a change on the
first edge that samples it, as in RTL simulation. A synchronizer that
resolves late can add one cycle. link_rst_n closes the port at once:
link_in_ready and link_out_valid fall with it and are 0 while it is low,
from power-up on, whatever the logic held before. When the pin falls while
link_clk runs, both can still read 1 at the first rising edge of link_clk
after the fall. A word that moves on link_in there is discarded, and a
response that moves on link_out there has been sent and is not sent again.
At power-up the pin is low before link_clk starts, and both read 0 at every
edge. A low pulse shorter than the minimum can execute a word that was
offered while the pin was low, once for each edge at which it was offered,
and can send a response that was queued before the fall. The port
reopens after both resets have ended and the two domains have completed
their handshake, within 24 link_clk cycles of the later of the two rising
edges. A word offered on link_in while the port is closed waits for it to
reopen.

The transmit logic enters reset only after the port has closed, so no word
moves on link_in while it is in reset. Until then words are sent and
equalized as before, but the codes of the 6 words sampled before the first
edge in reset are free. Its first rising edge of tx_clk in reset comes 15.9
to 20.9 ns after tx_rst_n falls while the port is open (at most 9 tx_clk and
4 link_clk cycles), so a transmit reset takes effect only while link_clk
runs. While the port is still shut from an earlier reset it can come sooner,
but not before the fifth rising edge of tx_clk after the fall. The logic stays in
reset for at least 8 tx_clk cycles and up to the third rising edge of tx_clk
after tx_rst_n rises. After a low time of at least the minimum the reset
ends at that edge, and words are numbered as section 2.5 states. A shorter
low pulse that the synchronizer passes still resets all the transmit logic.
That reset then ends at its eighth edge, and word 0 is the word on pcs_sym
and pcs_valid at the next rising edge of tx_clk.

The transmit datapath is not affected by a link reset, and a transmit reset
does not change the contents of the capture SRAMs, although they cannot be
read back before the next capture. A scan shift can change the contents of
every SRAM.

7 Registers
===========

Registers are in the transmit domain, 16 bits wide, at 12-bit addresses.
Addresses not listed read 0 and ignore writes. Signed fields are sign
extended on read. Bits outside a field are not stored, and read 0 unless the
field is signed. Every register is 0 after a transmit reset. The table below
lists them.

=============  ==========  ====  ===========================================
Address        Name        Type  Function
=============  ==========  ====  ===========================================
0x000          CONTROL     RW    bit 0 tap adaptation, bit 1 offset adaptation
0x001          STATUS      RO    bit 0 clearing, bit 1 tables busy, bit 2
                                 capture armed, bit 3 capture stopped, bit 4
                                 draining, bit 5 active bank
0x002          ACCEPTED    RW    accepted reports, mod 65536; a write clears it
0x003          DROPPED     RW    dropped reports, mod 65536; a write clears it
0x004          LAST_AGE    RO    7:0 age A of the last report read, bit 8 it
                                 was accepted
0x005          SWAP_COUNT  RW    accepted reports per bank swap, 0 never swaps
0x006          WORD_TAG    RO    7:0 tag of the word in the DAC register
0x008          CAPTURE     RW    write bit 0 ARM, bit 1 TRIGGER; reads bit 0
                                 armed, bit 1 stopped
0x009          POST        RW    7:0 CAPTURE_POST
0x00A          LAST        RO    7:0 CAPTURE_LAST
0x100 + 2k     F1(k)       RW    9:0 coefficient f(1, k), k = 0 to TAPS-1
0x101 + 2k     F3(k)       RW    9:0 coefficient f(3, k)
0x200 + 16s+t  OFFSET      RW    5:0 offset (s, t)
0x300 + 8j+e   TABLE       RO    9:0 live entry S_j(e)
=============  ==========  ====  ===========================================

STATUS bit 1 is 1 from a coefficient change until the live tables hold the
entries of the coefficients as they stand. WORD_TAG is taken in the cycle in
which the READ is served.

8 Collisions
============

The table below gives the outcome wherever two requests meet on one register
or resource.

==========================================  ==============================================
Case                                        Outcome
==========================================  ==============================================
WRITE to a coefficient and a step of it in  the WRITE wins and the step is lost; steps of
the same cycle                              other coefficients are taken
WRITE to an offset and a drain update of    the WRITE wins and the drain's step is lost;
it in the same cycle                        the accumulator entry is still cleared
WRITE and step in different cycles          each takes effect in its own cycle, in order
WRITE accepted after READs that wait for    waits for them, so they return the state
room on link_out                            before it (section 3.4)
report against the history write            never in one cycle (reads and writes use
                                            alternate cycles); a report for a word not yet
                                            written is dropped by its age
swap falling due during a drain             waits for the drain to end
report during the accumulator clear         waits in its queue
TRIGGER during readback                     ignored (the buffer is not armed)
ARM and TRIGGER in one WRITE                the buffer is armed and the trigger ignored
ARM during readback                         a new capture starts; later reads get BUSY
READ of a register changed in the same      either the old or the new value; the order
cycle                                       is free
WRITE to ACCEPTED or DROPPED and a count    the count is cleared and the report is not
in the same cycle                           counted
either reset during a transfer              section 6
==========================================  ==============================================

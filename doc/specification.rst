=========================
txdsp Block Specification
=========================

1 Design
========

txdsp is the transmit DSP of one 106.25 Gb/s PAM4 long-reach lane, built in
ASAP7 as one flat level. In each cycle of the 1.107 GHz transmit clock
(903.3 ps) it takes 48 Gray-coded PAM4 symbols from the PCS and drives 48
eight-bit codes to the DAC of the analog macro, which is 53.125 GBd. The
symbols are precoded by 1/(1+D) mod 4 with the state carried from word to
word, equalized by a table-based FFE of TAPS taps with separate pulse
responses for inner and outer levels, and corrected by an offset for each
level transition in each of the eight DAC interleave slices. Error signs
reported by the far receiver adapt the taps and the offsets. A capture
buffer records the DAC codes around a trigger. A 32-bit packet link at
312.5 MHz carries the reports, register writes and reads, and capture
readback. What is seen at the ports and in the registers is defined in the
txdsp Interface Definition.

The block holds about 50,000 standard cells and eight single-port SRAMs.
TAPS moves the size most. It was planned at 8, and may be set anywhere from
6 to 10 (even) at unchanged throughput to come nearest 50,000 placed cells.
Trial synthesis (run r01) gave 57,328 cells at TAPS = 6, 65,538 at 8 and
74,013 at 10, so the design is built at TAPS = 6. The plan figures below
are worked at TAPS = 8 where they say so, and the widths are given for
every allowed value.

The top level txdsp instantiates the modules below. SRAMs, clock gates and
synchronizers are used only through the wrappers sram_256x128, sram_128x64,
clock_gate and sync_cell.

===============================  ==================  ==========  ==========================================
Instances                        Module              Clock       Function
===============================  ==================  ==========  ==========================================
u_tx_reset, u_link_reset         reset_sync          own         reset synchronizer, bypassed in scan_mode
u_precoder                       precoder            tx_clk      S0 to S3, precoder and window
u_ffe                            ffe                 tx_clk      S4 to S6, live tables, offsets, DAC register
u_tables                         table_engine        tx_clk      coefficients, shadow tables, apply
u_history                        symbol_history      tx_clk      word count, tags, symbol history
u_adapt                          adapt_engine        tx_clk      report acceptance, tap and offset steps
u_accum                          correction_accum    tx_clk      accumulators, clear, swap and drain
u_capture                        capture_buffer      tx_clk      capture pipeline and SRAMs
u_regs                           register_file       tx_clk      registers, request and response queues
u_tx_port, u_link_port           tx_port_control,    both        port close handshake, transmit reset
                                 link_port_control
u_link_rx, u_link_tx             link_parser,        link_clk    packet decode and response output
                                 link_formatter
u_fifo_report, u_fifo_write,     async_fifo          both        Gray-pointer FIFOs of 8 entries
u_fifo_read, u_fifo_return
===============================  ==================  ==========  ==========================================

WRITEs and READs travel in separate queues, so each entry carries the
number of WRITEs accepted before it, mod 16. When both queues show an entry,
u_regs takes the READ first if the two numbers are equal and the WRITE
first otherwise, which keeps the accepted order while READs wait for room
in the return queue. At most 8 WRITEs can wait, so the number cannot wrap.

2 Datapath
==========

2.1 Pipeline
------------

The datapath runs on tx_clk, one word per cycle, and never stalls. A word is
sampled into S0 at edge t, and each later stage registers it one edge after
the one before. The table below gives the stages.

=====  =====  ====================================================  =======================================
Stage  Edge   Work                                                  Registered result
=====  =====  ====================================================  =======================================
S0     t      symbol register at the PCS pins                       96 symbol bits and valid
S1     t+1    Gray decode, alternating prefix sums over the word    A(0) to A(47)
S2     t+2    carried state update, precoded levels                 48 levels and the state
S3     t+3    window around the word                                2 x (TAPS + 47) level bits
S4     t+4    TAPS/2 table lookups per position, offset lookup      TAPS/2 x 48 entries, 48 offsets
S5     t+5    sum of the table outputs, offsets carried beside      48 sums, 48 offsets
S6     t+6    add the offset, drop two LSBs, saturate               DAC register, drives dac_code
=====  =====  ====================================================  =======================================

The DAC register drives dac_code without further logic, so the code of a
word appears 6 cycles after the word is sampled. The limit from symbol
register to DAC register is 7 cycles, set by the latency budget of the
switch port. The seventh cycle is held back for the first placement, where a
table lookup or adder tree is the most likely to need one more stage. Using
it would change the latency of the txdsp Interface Definition, section 2.5,
and would be reviewed as an architecture change.

The 96 level bits of each word travel beside it from S3 to S6, so the symbol
history is written in step with the DAC register. The offsets looked up in
S4 travel through S5 beside their sums, so that S6 adds the offsets of
the same word (DR-04).

A word whose pcs_valid is 0 enters S1 as 48 symbols of 00 and is precoded,
equalized, sent and recorded like any other word. What is on the line, what
is stored and what the neighbouring words' taps see therefore agree
(DR-08). The precoder state, the history and the word count advance in
every cycle.

2.2 Arithmetic
--------------

Table entries and coefficients are 10-bit two's complement numbers in
quarter-code units, from -512 to +511 (-128 to +127.75 codes), so one entry
alone can reach full scale. The table engine saturates each stored entry to
that range. The one's complement of an entry S is -S-1, which stays in range
and carries a bias of one quarter code, so an entry of 0 reads as -1 when
the first level of its pair is negative.

The TAPS/2 table outputs are summed in S5 in 10 + ceil(log2(TAPS/2)) bits,
which cannot overflow. S6 drops the two LSBs of the sum (floor(v/4)), as the
design of "A 0.3pJ/bit 112Gb/s PAM4 1+0.5D TX-DFE Precoder and 8-tap FFE in
14nm CMOS" does in its section Digital Implementation, adds the offset in
codes, saturates the result to -128 and +127 and adds 128, which gives the
offset binary DAC code. Because 4 x offset has no fractional bits, dropping
the LSBs before the offset is added gives the same code as dropping them
after, and the adder is one bit narrower than the sum. Offsets are 6-bit
two's complement codes (-32 to +31). The widths for each allowed TAPS follow
in the table below.

====  ======  =================  =========  ==============
TAPS  Tables  Sum range          Sum bits   S6 adder bits
====  ======  =================  =========  ==============
6     3       -1536 to +1533     12         11
8     4       -2048 to +2044     12         11
10    5       -2560 to +2555     13         12
====  ======  =================  =========  ==============

2.3 Precoder
------------

The precoder computes y(n) = (x(n) - y(n-1)) mod 4 over the 48 levels of a
word in order, where y(-1) is the last level of the previous word. Written
as a chain it is 48 two-bit subtractors in series, which cannot close in one
cycle. It is built in prefix form instead. With the alternating sum

    A(n) = x(n) - x(n-1) + x(n-2) - ... + (-1)^n x(0)   (mod 4)

and the carried state s = y(-1), the levels are

    y(n) = A(n) - s   for even n
    y(n) = A(n) + s   for odd n

and the state for the next word is y(47) = A(47) + s. A(n) depends on the
word alone. S1 forms the prefix sums of (-1)^i x(i) in a tree of 2-bit
adders and negates them at odd n. S2 adds or subtracts s at each position
and registers the new state. The loop left across words is one 2-bit adder
and the state register.

The pre-cursor tap at position 47 needs the first level of the next word.
S3 registers word w at the edge at which S2 registers word w+1, so it takes
y(w+1, 0) = A(0) of word w+1 minus y(w, 47) from the same 2-bit subtractor
that feeds S2 at position 0. The window of word w in S3 therefore holds the
last TAPS-2 levels of word w-1, the 48 levels of word w and the first level
of word w+1 (110 bits at TAPS = 8), and the latency stays 6 cycles. After a
transmit reset s is 0, and the words before word 0 count as levels of 0.

2.4 Tables and offsets
----------------------

Tap k uses the level at position n+1-k, so tap 0 is the single pre-cursor
and the code at position n depends on the levels n+1 down to n-(TAPS-2).
Taps 2j and 2j+1 share table j, which holds the 16 sums of ``+/-f(|a|, 2j)`` and
``+/-f(|b|, 2j+1)`` over the two levels. The eight entries with a positive first
level are stored and the other eight are read as the one's complement of
their mirror, as in the same section of that paper. The entry formula
and the lookup rule are those of the txdsp Interface Definition, section
2.3.

Each position looks up all tables in S4, so a single copy would fan out
to all 48 positions. The tables are therefore held in the copies below.

==============  ======  ========================  =====================  ===============================
Copy            Count   Bits at TAPS = 8          Written by             Read by
==============  ======  ========================  =====================  ===============================
coefficients    1       2 x TAPS x 10 = 160       WRITE, tap steps       table engine, F1 and F3 reads
shadow tables   1       TAPS/2 x 8 x 10 = 320     table engine only      apply
live tables     4       4 x 320 = 1,280           apply                  copy c: slices 2c and 2c+1
offsets         1       128 x 6 = 768             WRITE, drain steps     8 slices, 6 positions each
==============  ======  ========================  =====================  ===============================

An apply loads the four live copies from the shadow on one clock edge, so
each word is equalized with a single set of tables. The coefficients
f(1, k) and f(3, k) are the only configured form of the equalizer. The table
engine is the only writer of the shadow tables, and a WRITE to a coefficient
starts a recompute and apply as a tap step does (DR-07). The TABLE registers
read live copy 0. Where a WRITE meets a step or a drain update, the outcome
is that of the txdsp Interface Definition, section 8.

The 16 offsets of slice s serve its six positions (n mod 8 = s) and are
selected by the transition 4 y(n-1) + y(n). The FFE array is arranged by
slice, eight groups of six positions, so that each group stands above its
own DAC pins (section 7.2).

3 Adaptation
============

3.1 Read cycles and accepted ages
---------------------------------

The symbol history keeps the levels of 256 words as sent, in three 128x64
SRAMs with one 192-bit entry for each pair of words (2i, 2i+1) at address
i mod 128. Within a pair, level G = 48 (w mod 2) + n lies in macro G/32 at
bits 2 (G mod 32) + 1 to 2 (G mod 32). N is the number of the word in the
DAC register and T = N mod 256 its tag. A pair passes from the history
write register through a delay line of three pair registers before it is
written, so the SRAMs trail the DAC register by six more words, for the
reason given in section 3.2. The history alternates between the two kinds
of cycle below.

=======  ======================  ==================================================
Cycle    DAC register holds      History access
=======  ======================  ==================================================
write    even tag, N >= 8        pair (N-8, N-7) written from the last delay stage
read     odd tag, N >= 0         one report window read
=======  ======================  ==================================================

A report window covers levels p-(TAPS-2) to p+1 of its word, at most 10
levels, and so lies in two consecutive 32-level chunks, which are always in
two different macros. The three macros are addressed separately, so any
window is read in one read cycle. The engine therefore takes one report
every 2 cycles (553 M/s), faster than the 312.5 M words/s of the link
(DR-02).

The accepted range follows from the history. In a read cycle the write of
the previous cycle has just stored the pair (N-9, N-8), and the 128 entries
hold the pairs back to (N-263, N-262), so the history holds words N-263 to
N-8. A report of age A names word w = N - A, and its window can reach into
word w-1 (for p < TAPS-2) and word w+1 (for p = 47). The whole window is
stored when w+1 <= N-8 and w-1 >= N-263, that is 9 <= A <= 262. The tag
gives A only modulo 256, so the engine reads the tag difference as an age
from 7 to 262, and ages 7 and 8 fall outside the range. After a transmit
reset only words 0 to N-8 have been written, and w-1 >= 0 adds A <= N-1.
One range is applied at every position, although a window inside its own
word would need less. A report outside the range is dropped and counted
(DR-03, DR-06).

The engine registers the bounds of the accepted tags in the cycle before
each read cycle. They are T-6 and T-9 (mod 256), or 1 and T-9 while
N-1 < 262, so the verdict takes two 8-bit compares between the report queue
and the SRAM address pins.

3.2 Delay inside the block
--------------------------

The age is counted at the engine, so the time that a report spends inside
the block counts against the range, and the delay line of section 3.1 is
sized to it. The delay is counted as the growth of N from the link_clk edge
at which the report moves to its read cycle. The table below gives the
steps of a report with no report waiting ahead of it.

=========================================================  ============
Step                                                       tx_clk edges
=========================================================  ============
report FIFO write and Gray write pointer (link_clk edge)   0
first synchronizer stage takes the pointer                 1
second and third stages, the queue shows the report        2
queue head copied into the engine                          1
wait for a read cycle                                      0 or 1
=========================================================  ============

The RTL therefore gives 4 or 5 cycles. In silicon a metastable first stage,
or a pointer near the one-period limit of the crossing (section 8.2), is
taken one edge later. Because the tx_clk tree is much deeper than the
link_clk tree, the first stage can also take the pointer at a tx_clk edge
that reaches its pin just before the link_clk edge, one edge earlier than in
the RTL. The txdsp Interface Definition, section 4.1, therefore bounds the
delay at 3 to 6 cycles, plus up to 2 for each earlier report still waiting.
A register added on this path must be matched by a longer delay line. The
queue drains at 553 M/s and fills at most at 312.5 M/s, so the wait stays
bounded while the engine takes reports.

The delay line is as long as the largest delay, 6 words, so a report that
moves on link_in 256 cycles after its word reaches the engine at age 262 at
most, the oldest age that the history holds. The smallest delay brings a
report that is 6 cycles old at link_in to age 9, the youngest. Reports from
6 to 256 cycles old at link_in, with no report waiting ahead of them, are
therefore read as their own word. A tag names its word only modulo 256, so a
report that reaches the engine less than 7 or more than 264 cycles after its
word is matched to another word with the same tag, which the block cannot
detect.

The delay line holds 3 x 192 = 576 flops beside the 192 of the history
write register, which is about 6% of the flops planned in section 7.1 and
207 um2 of scan flops. It has no reset, because the pairs that it carries
out of a transmit reset are older than word 0, and it shares the clock gate
of the even word of the write register, so it is clocked only in write
cycles.

3.3 Tap updates
---------------

When tap adaptation is enabled, an accepted report steps each tap once.
The level at position p+1-k selects the coefficient f(1, k) or f(3, k),
which moves by one LSB (a quarter code) against the product of the error
sign and the level's sign. This is a sign-sign LMS step. All steps of one
report are decided from the coefficients before it. To avoid windup, a step
is held while the coefficient is at its limit in the direction of the
step, or while any stored entry that it feeds, computed unsaturated from the
current coefficients, would pass -512 or +511 (DR-01).

After any coefficient change the table engine recomputes the shadow tables,
one entry of each table per cycle, in 8 cycles, and applies them in the
ninth. Changes that arrive during a recompute mark the tables dirty again
and start another pass after the apply. A change thus reaches the live
tables within about 18 cycles, and at the full report rate one pass takes
the steps of four or five reports. STATUS bit 1 is set meanwhile.

3.4 Correction accumulators
---------------------------

Two 128x64 SRAMs in ping-pong hold the accumulators, one entry for each
slice and transition (16 s + t), as 16-bit saturating counts in bits 15:0.
When offset adaptation is enabled, an accepted report adds its error sign to
its entry in the active bank by read-modify-write, read in one cycle and
written in the next. Reports are at least 2 cycles apart, so each
read-modify-write ends before the next read.

After SWAP_COUNT such reports the banks swap, and the bank that has become
inactive is drained in 256 cycles, a read and a write for each of its 128
entries. The drain moves each offset one code against the sign of its sum
and clears the entry. A swap that falls due during a drain waits for it to
end. At the full report rate 128 reports take 256 cycles, so with a
SWAP_COUNT below 128 the swaps wait and the swap period becomes the drain
time.

SRAMs have no reset. After each transmit reset both banks write 0 to all
128 entries in parallel, in 128 cycles, and the engine takes no report until
the clear has finished (STATUS bit 0). With the condition A <= N-1 of
section 3.1, no report reads an accumulator or history entry that has not
been written since the reset (DR-06).

4 Capture
=========

The capture buffer is three 256x128 SRAMs holding one 384-bit entry per
word, with macro m holding codes 16m to 16m+15. While the buffer is armed,
the codes and tag of each word pass from the DAC register through two
register stages to the SRAMs in the north-west, and each word is written at
the entry equal to its tag, so the buffer is a ring of 256 words. The two
stages are clock-gated while the buffer is not armed. A trigger stops the
buffer after CAPTURE_POST more words. Readback reads all three macros for a
segment, because a segment can straddle two macros (segment 5 holds codes
15 to 17). It runs only while the buffer is stopped and so never meets a
capture write. The behaviour at the ports is given in the txdsp Interface
Definition, section 5.

5 Resets and Port Closing
=========================

5.1 Reset of one domain
-----------------------

Every flop is a scan flop with a synchronous reset or none, because ASAP7
has no scan flop with an asynchronous reset. Each reset pin passes through
a three-stage synchronizer. Its output is the synchronous reset of the link
domain, and in the transmit domain it is the request from which
tx_port_control derives the reset of the transmit logic (section 5.2). In
scan_mode the pin drives the reset directly. Datapath registers
have no reset unless the behaviour needs one. The valid flop of S0 is reset,
so the words sampled during a transmit reset enter as zeros. The table
below lists what each reset does when it is asserted alone.

==============  ===================================================  =================================================
Reset           Clears                                               Leaves unchanged
==============  ===================================================  =================================================
tx_rst_n        precoder state, word count and tags, coefficients,   link-side logic, SRAM contents (the history
                shadow and live tables, offsets, registers and       counts as empty through A <= N-1, and the
                counters, capture state, transmit-side FIFO          capture SRAMs read back only after the next
                pointers, and it starts the accumulator clear        capture)
link_rst_n      parser, formatter, link-side port control and        transmit datapath, adaptation state,
                link-side FIFO pointers                              registers
==============  ===================================================  =================================================

Either reset closes the link port, and the words queued in either direction
are discarded, as the txdsp Interface Definition, section 6, states. A
response that the register file holds but cannot push while the port is
closed must be discarded as well, because no word queued before a close may
appear on link_out after it.

5.2 Close handshake
-------------------

The close is a four-phase handshake between tx_port_control and
link_port_control, with each crossing through a sync_cell. The link side
drops link_in_ready and link_out_valid first. The FIFO pointers on each side
are cleared only after the other side has shown that it is closed, so no
Gray pointer jump reaches a reader that is still running (DR-05). The
release runs in the reverse order. The states are listed below. The
synchronized tx_rst_n puts the transmit side in REQ, and a link reset puts
the link side in CLOSED. REQ keeps close_ack at its value, so close_request
and close_ack never change on one edge, and the link side cannot pass
through OPEN between them.

=====  ========  =========================================  ============================================
Side   State     Outputs                                    Next state
=====  ========  =========================================  ============================================
tx     REQ       close_request, pointers held, logic reset  CLEARED when the logic reset has ended
                 once the port is shut
tx     CLEARED   close_ack, pointers cleared                OPEN when link_closed is seen low
tx     OPEN      queues in use, halted while link_rst_n is  CLEARED when link_closed is seen high
                 seen low
link   CLOSED    link_closed, ports shut, pointers frozen   FLUSH when close_ack is seen high and
                 until close_ack is seen, then cleared      close_request low
link   FLUSH     link_closed, ports shut, pointers cleared  RELEASE one cycle later
link   RELEASE   ports shut, pointers cleared               OPEN when close_ack is seen low
link   OPEN      ports open                                 CLOSED when close_request is seen high
=====  ========  =========================================  ============================================

Each crossing of the handshake costs three synchronizer stages of the
receiving clock. After tx_rst_n falls, the transmit reset synchronizer and the close_request
register take at most 3.6 ns, and the link side needs at most one more
link_clk edge to sample the request and two to pass it. The port output
falls with the synchronized request, so the port is shut within 5 link_clk
edges of the fall, the bound of the txdsp Interface Definition, section 6.
The port is held shut for as long as either reset lasts.

link_rst_n itself gates link_in_ready and link_out_valid (port_open in
link_port_control), so both fall with the pin, from power-up on, whatever
the port state and the synchronizers hold. It reaches no register of the
link domain except through the link reset synchronizer, which puts the link
side in CLOSED 3 edges after the first edge that samples the fall. Until
then the parser still takes the word offered at each edge, up to 4 words,
which the host sees as not moved except perhaps at the first edge, and the
formatter still counts a held response as sent when link_out_ready is 1.
The transmit side never executes such a word. tx_port_control passes the
pin through a two-stage synchronizer and drops the transmit side's open
while it reads low, so the three inbound queues show as empty to the
register file and the adaptation engine. The pointer of a word taken after
the fall leaves its register at a link_clk edge after the fall, and the
first tx_clk edge that can sample it comes after the fall. The queue shows
the word after three stages, the entry is copied at the next edge, and it
is taken one edge later at the earliest, 4 edges after that first sample.
The pin reaches its first stage within one tx_clk period of the fall (a
bound of the functional constraints), so that stage holds it from the next
edge after the pointer's first sample at the latest, and a sample at an
earlier edge, whichever way it resolves, can only bring the halt sooner.
The halt then blocks the queues from the second edge after that, one edge
before such a word could first be taken. The words that the transmit side
took before the halt are executed, and the close handshake clears the rest
on both sides before the port reopens. The link side's close reaches the
transmit side within 20.5 ns of the fall, so with the minimum low time of 8
link_clk cycles (25.6 ns) the transmit side has left OPEN before the halt
lifts. A shorter pulse can lift the halt first, or pass the link reset
synchronizer unseen, and the transmit side then executes the words that the
parser took while the pin was low, one word as many times as it was
offered.

In REQ the port is shut once link_closed is seen high, or at once while
close_ack is still high, because the link side reopens only after close_ack
has fallen. The transmit logic enters reset at the next edge. The link side
registers link_closed one edge after the synchronized request, and the
transmit side passes it through its synchronizer, so the first edge in
reset comes 7 tx_clk and 3 link_clk cycles (15.9 ns) to 9 tx_clk and 4
link_clk cycles (20.9 ns) after tx_rst_n falls. That is at least one
link_clk and three tx_clk cycles after the last word that can move on
link_in. The logic stays in reset for at least 8 cycles, which flush the
precoder registers that have no reset, and until the synchronized pin is
high again. REQ ends at the edge after the last one in reset.

The reset must span 8 edges up to the third edge after tx_rst_n rises for
the words to be numbered as the txdsp Interface Definition, section 2.5,
states. Its first edge must then come no later than 7 edges before that
one, which holds for a low time of 13 tx_clk and 4 link_clk cycles
(24.5 ns) when every synchronizer passes a change at its first sample. One
more cycle of the receiving clock at each of the three synchronizers on that
path adds 5.0 ns, and the stated minimum of 33 tx_clk cycles (29.8 ns)
covers both. A shorter pulse that the synchronizer passes still resets all
the transmit logic, for 8 cycles from the first edge in reset.

The longest reopen follows a pulse shorter than the minimum, whose reset
ends after the pin has risen. Counted from the fall, the transmit side
reaches CLEARED at 28.2 ns, the link side RELEASE at 44.2 ns, the transmit
side OPEN at 47.8 ns and the link side OPEN at 60.6 ns, which is 18.9 link
cycles. With one more cycle of the receiving clock at each of the six
crossings on that path it is 72.9 ns, or 22.8 link cycles, within the 24
stated. After a pulse of at least the minimum the link side reopens within
11.3 link cycles of the rising edge, or 13.5 with late synchronizers. These
are plan figures, and the testbench measures them.

6 Memories
==========

The eight single-port SRAMs are kit macros behind the wrappers sram_256x128
and sram_128x64. Read data appears in the cycle after a read. The table
below lists them.

============  ============  ===============  =====  =====================  =============  =================================
Use           Wrapper       Macro            Count  Instances              Size (um)      Access
============  ============  ===============  =====  =====================  =============  =================================
capture       sram_256x128  fakeram_256x128  3      u_capture/u_sram0..2   16.72 x 84.0   write every cycle while armed,
                                                                                          read while stopped
history       sram_128x64   fakeram7_128x64  3      u_history/u_sram0..2   16.72 x 21.6   write in even-tag cycles, read in
                                                                                          odd-tag cycles
accumulators  sram_128x64   fakeram7_128x64  2      u_accum/u_sram0..1     16.72 x 21.6   read-modify-write in the active
                                                                                          bank, drain in the other, clear
                                                                                          after a transmit reset
============  ============  ===============  =====  =====================  =============  =================================

The macros cover 3 x 1,404.5 + 5 x 361.2 = 6,019 um2. The kit's views are
typical only, so their timing carries a 10% derate (section 8.2), and any
figure that rests on them is an estimate. This covers timing at the SRAM
pins, SRAM power and the IR drop near the macros. The kit's model of
fakeram7_128x64 is an empty stub and that of fakeram_256x128 ORs a write
into the old word, so simulation uses the project's own models, in which a
write replaces the word. Power is planned at 4 mW for each 256x128 macro and
1.5 mW for each 128x64 macro, 19.5 mW for the eight.

7 Floorplan
===========

7.1 Core size
-------------

Utilization counts the standard cells (taps, clock tree and repair buffers
included, fill excluded) and the macros over the core area. It is 52% on the
routed design. The planned register bits at TAPS = 8 are listed below, as
the basis of the flop count.

=========================================================  =======
Registers                                                  Bits
=========================================================  =======
S4 to S6 with the levels carried beside them               3,744
live and shadow tables, coefficients, offsets              2,528
FIFO storage                                               832
capture pipeline (two stages of 384 codes and 8 tag bits)  784
S0 to S3                                                   about 400
history write register                                     192
total                                                      about 8,500
=========================================================  =======

Control, counters and synchronizers bring this to about 10,000 flops, which
matches the roughly 10,000 sinks of the tx_clk tree. The core area then
follows from the table below.

===========================================================  =========  ============
Item                                                         Count      Area (um2)
===========================================================  =========  ============
scan flops (SDFHx1, 0.36 um2)                                10,000     3,600
other cells at the smallest allowed gate (0.087 um2)         40,000     3,480
standard cells, rounded up                                   50,000     7,200
capture SRAMs (1,404.5 um2 each)                             3          4,213
history and accumulator SRAMs (361.2 um2 each)               5          1,806
cells and macros                                                        13,219
core at 52%                                                             25,421
===========================================================  =========  ============

A 2:1 core of 25,421 um2 is 225.5 x 112.7 um. The plan rounds it up to
230 x 115 um (26,450 um2), which at 52% leaves 26,450 x 0.52 - 13,219 =
535 um2 for hold buffers on the 779 SRAM data and control inputs, the clock
tree and repair growth. The cell area rests on the smallest gates and is a
floor, so 230 x 115 um is a plan figure. The final core size is set from the
placed scan netlist plus measured allowances for hold buffers, the clock
tree and repair (DR-09), and is recorded in the runs.

7.2 Regions and pins
--------------------

The outline is 2:1 with the long side south. The PCS and the analog macro
abut the south edge side by side, so both wide buses leave south, each in
the pin order of its neighbour. The link, reset and scan pins are on the
north edge. The table below places the contents.

============================  =============================================================
Region                        Contents
============================  =============================================================
south edge, west third        pcs_sym and pcs_valid in the PCS pin order
south edge, middle            tx_clk
south edge, east two thirds   dac_code in the DAC pin order, slice 0 to 7 from west to
                              east, the six codes of a slice together
south-west band               symbol register and precoder
north-west                    the three capture SRAMs as columns flush with the north edge,
                              pins facing east, with pin channels
east, above the DAC pins      FFE and correction array in eight slice groups in pin order,
                              DAC register row along the south edge
north-east                    history and accumulator SRAMs in a row on the north edge,
                              table engine, adaptation, register file, link logic, FIFOs
north edge                    link, reset and scan pins
============================  =============================================================

The pins fit their edges with room. The west third (about 77 um) carries 97
PCS pins at about 0.8 um each, the east two thirds (about 153 um) carry 384
DAC pins at about 0.4 um each, and the north edge carries 89 pins. Each
slice group stands above its own 48 DAC pins, about 19 um of edge, so the
384-bit bus runs straight down and does not converge. The precoded window
and the live tables are broadcast along the array. The capture write data
leaves the DAC register row through its two register stages and routes over
the array and the SRAMs on M5 to M7.

7.3 Macros and layers
---------------------

All eight macros keep orientation R0 or MY, because their pins and supply
stripes are on M4, which runs horizontally. The capture columns are 84.0 um tall,
which leaves a band of about 31 um beneath them for the symbol register and
precoder. The five 128x64 macros in the north-east row are 83.6 um wide
together. Signals route on M1 to M7, and M8 and M9 carry only the power
grid.

8 Clocks and Timing
===================

8.1 Clock trees and gating
--------------------------

The tx_clk tree feeds about 8,200 register sinks and eight SRAMs from the
pin in the middle of the south edge. Twelve clock gates, each a clock_gate
instance whose test enable is scan_en, stop the live tables, the shadow
tables and coefficients, the offsets, the capture pipeline, the history
write register and the accumulator logic while they are idle. The tree is
built as follows.

1. Each clock gate is placed at the centroid of its registers, so that its
   branch starts in the middle of its sinks.
2. The tree builder makes a trunk from the pin to the clock gates and to
   the free registers, and a tree below each gate. Its wires are estimated
   with M5 values, and the global route holds every clock net above the
   leaves to M5 to M7, the layers that cross the SRAMs (which block M1 to
   M4).
3. A leaf net wider than the 40 um cluster diameter is split in two, and
   so is a leaf whose registers lie on both sides of an SRAM, which would
   otherwise be routed round it.
4. The SRAM clock pins are taken off the net before the tree is built. Each
   then gets a buffer of its own beside its clock pin, driven from the net
   two levels above the register leaf nearest the pin, which clocks the
   SRAM close to the registers that exchange data with it.
5. The arrivals are then read on a global route of the whole design, with
   the layer ranges and resources of the global-route stage. Each branch
   whose registers are clocked early gets delay buffers ahead of its clock
   gate (or ahead of the free tree's root) toward the latest branch's mean
   arrival.
6. Each scan chain is ordered again by clock leaf (section 10).
7. The clock nets are then routed alone, globally and in detail, before
   any signal net has a route, and balanced again on an extraction of
   their own wires in two rounds: a tx_clk leaf more than 10 ps before its
   branch's mean gets a delay buffer ahead of its driver, and an early
   branch gets delay buffers ahead of its clock gate (or the free tree's
   root) toward the latest branch's mean. The signal nets are then routed
   round the clock wires, so that no later route moves a clock net off its
   shortest path.

The link_clk tree is small and sits in the north with the link logic.

8.2 Budgets
-----------

The table below gives the budgets that the constraints apply in each mode.
Port delays count from the mean clock arrival at the registers.

==========================================  ==============================  ================
Item                                        func                            shift
==========================================  ==============================  ================
tx_clk period                               903.3 ps                        10 ns
tx_clk uncertainty, setup and hold          25 ps, 8 ps                     25 ps, 8 ps
link_clk period                             3.2 ns                          10 ns
link_clk uncertainty, setup and hold        80 ps, 8 ps                     80 ps, 8 ps
pcs_sym, pcs_valid input delay              450 ps max, 0 min               same
dac_code output delay                       360 ps max, 0 min               same
link_* input and output delay               1.4 ns max, 0 min               same
scan_* input and output delay               held by case analysis           3 ns max, 0 min
OCV derate, early and late                  5% on cells and nets,           same
                                            10% on SRAM cells
crossings between tx_clk and link_clk       903.3 ps max, no hold check     same
==========================================  ==============================  ================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. The DAC
register row has 903.3 - 360 - 25 = 518 ps for its clock-to-output and the
route to the pins. A crossing passes a synchronizer or a Gray-coded pointer,
so it is bounded by set_max_delay of one tx_clk period, which keeps the bits
of a pointer within one cycle of each other, and its hold check is removed.
LVT cells are unrestricted, and SLVT cells may make up at most 32% of
instances.

Each flow stage optimizes against a setup margin with a written reason,
taken from the measured slack shift to the next stage, and the final run
must show each margin covering its shift. Pre-route layer RC is fitted to
extraction of this block's routed nets. The correlation targets below must
be met on the same run as signoff; the run records give each run's
figures against them.

=====================================================  ==========================================
Figure                                                 Target
=====================================================  ==========================================
pre-route capacitance per layer, nets over 20 um       within 8% of extraction
global-route slack of the 200 worst endpoints          within 27 ps of extracted slack
=====================================================  ==========================================

8.3 Skew and Hold Budgets
-------------------------

The shortest register path in the block is a scan hop or a history delay
pair, a QN output wired to the next flop with at most one inverter. At FF
the SDFH flop gives 26.5 ps from clock to QN against a hold time of 2.7 ps
and the 8 ps hold uncertainty, which leaves 15.8 ps with ideal clocks. The
block keeps 6 ps of hold at FF for flat timing at the top, because hold
inside a block reads 4 to 6 ps worse there than in the block alone. The two
registers of such a hop may therefore differ by 9.8 ps in clock arrival
before the hop needs a hold buffer. This is the local skew budget. It holds
within a leaf by construction, and the scan order keeps most hops within
one leaf.

Placement times the registers with ideal clocks and aims its setup repair
55 ps past zero for the tree (8.5). A path loses at most the difference in
arrival between its two registers, so an arrival spread within 55 ps keeps
every path within that margin. The global skew budget of each clock is
therefore 55 ps: the spread of the register clock-pin arrivals at SS, on
the parasitics of the stage that reports it, with the clock gates' own
pins left out. The project's clock report gives this spread for each clock,
the spread and mean of each gated branch, the span of each leaf net and
each SRAM's arrival against the registers that exchange data with it. A
leaf net's span must stay within the tree's 40 um cluster diameter.

The hold margin left for the top is 6 ps at FF in every mode on the
sign-off extraction. The ECO aims hold 8 ps past zero on its own extraction,
in both modes, which covers those 6 ps and the difference between the two
extractions.

8.4 Modes
---------

The design has two modes. In func, scan_en and scan_mode are 0, and case
analysis holds them there. In shift both are 1, and the tester drives
tx_clk and link_clk at 100 MHz on the same pins, so the clock names are the
same in both modes. The shift constraints keep the functional port delays
against the 10 ns clocks, so that all ports are constrained in both modes
(DR-10). Scan chains 0 to 6 are timed against tx_clk and chain 7 against
link_clk.

8.5 Stage Margins
-----------------

Each stage of the flow repairs setup past zero by a margin that covers the
slack its result loses at the next stage, as measured in the runs. The
table below gives the margins and the shifts that set them. The margin
table of each complete run checks every margin against that run's own
shift.

=====================  ========  ===========================================================
Stage                  Setup     Reason
=====================  ========  ===========================================================
placement              55 ps     lost 37 ps to the built tree in run r08, 51.3 ps in r10 and 66.7 ps in r19 with ideal clocks; 53.8 ps in trial tl and in r20 with the tree's offsets
clock tree             35 ps     lost 32 ps to the global route in run r06
global-route repair    25 ps     lost 12.6 to 25.0 ps to the extraction of the routed design in r10 to r18
ECO                    0 ps      times the routed design on its own extraction
=====================  ========  ===========================================================

Placement's last repair times each register with the clock offset that a
trial tree gives it: the tree stage's first three steps build a tree on a
copy of the detailed placement, each register clock pin's late arrival at
SS less its clock's mean becomes an ideal clock latency on that pin, and
setup is repaired to the placement margin with those latencies. With ideal
clocks alone, placement could not see the arrival differences that the
tree makes, nor the clock network's derate on the clock paths that launch
and capture do not share, which together were the placement row's loss in
run r19. The copy is dropped. A second trial tree is then built on a copy
of the repaired placement, setup is repaired on it to the placement margin
by sizing alone, and the new sizes go to the placement, legalized; the
slack on that sized tree is placement's figure in the margin table. That
copy is dropped too, and the tree is built again on the sized placement.

Hold is repaired 15 ps past zero after the tree and on the first global
route, in func and in shift mode, to zero in the further repair rounds on
the global route, and 8 ps past zero in the ECO, in func mode in each round
and in shift mode after the last (8.3).

9 Power Grid
============

The grid has M1 and M2 rails along the rows, straps on M5 to M7 and a mesh
on M8 and M9, with the block's supply pins on M9. Each SRAM gets M5 straps
across its M4 supply stripes. Static IR drop must stay within 2% on each
rail, with the macro power of section 6 and the standard-cell power from the
activity of the testbench's sustained workload. The block is one flat level,
so the whole 2% applies to it. The drop near the macros rests on their
assumed power and is an estimate.

10 Design for Test
==================

The design has full scan. Every flop is an ASAP7 scan flop, and the flow
stitches eight chains by location after placement, chains 0 to 6 over the
tx_clk flops and chain 7 over the link_clk flops. Each chain stays inside
one clock domain, so no lockup latch is needed. No chain ends on the first
stage of a synchronizer, whose output must drive only the second stage to
keep its full resolution time. The clock gates take scan_en as their test
enable, so gated flops shift too, and in scan_mode the reset pins act on
the logic directly. The SRAMs are not in the chains.

The SDFH scan flop has only a QN output, so the data is inverted at each
flop along a chain. The scan shift simulation predicts each scan_out bit
from the parity of its chain's length. Chain lengths are taken from the placed
netlist and recorded in the runs.

Once the clock tree is built, each chain is ordered again between its two
ends, one clock leaf at a time and nearest flop first, so that a hop
crosses between leaves as seldom as the placement allows (8.3). Every flop
stays in its chain, and the ends stay beside their pins. The reordered
chain lists are written beside the tree stage's database, and the scan
shift simulation of a later database reads them.

11 Status
=========

Measured results are recorded in the runs folder and the README. The RTL
is frozen at commit a8dfd44. Its changes after the design review cases
(DR-12 and DR-15, commit 955f45b) are listed in the README. A later RTL
change needs a reason
from a report, a review or a failing test, and is listed in the README.
Any figure in this document that is not a requirement is a plan figure
until a run measures it.

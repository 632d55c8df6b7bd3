kmc_engine interface
====================

The engine classifies sequencing reads against a compact pathogen-panel
index. It takes reads on a 128-bit stream, forms every canonical 31-mer,
looks each one up in a hashed table, counts hits per taxon, walks the
taxonomy from each counted taxon to the root, and returns the taxon of the
heaviest root-to-leaf path for each read, in read order. Tables and
registers are loaded over a register ring. An IEEE 1149.1 test access port
gives identification, a status snapshot and the memory self-test.

This document is what a user, a testbench or a reference model needs. The
plan (doc/plan.rst) covers how the engine is built.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to every clock
   * - ``ring_clk``
     - in
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low
   * - ``tck``
     - in
     - test clock, 50 MHz at most, asynchronous to both
   * - ``trst_n``
     - in
     - test reset, active low, acts asynchronously

Every port is sampled or driven on the rising edge of its own clock, except
``tdo``, which changes on the falling edge of ``tck``.

Read stream (west, ``clk``)
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``rd_valid``
     - in
     - a beat is offered
   * - ``rd_ready``
     - out
     - the engine takes the beat in this cycle if ``rd_valid`` is high
   * - ``rd_data[127:0]``
     - in
     - 64 bases, base i of the beat in bits 2i+1:2i
   * - ``rd_tag[15:0]``
     - in
     - the read's tag, sampled with the beat that carries ``rd_last``
   * - ``rd_last``
     - in
     - the beat is the read's last
   * - ``rd_bases[6:0]``
     - in
     - bases in the last beat, 0 to 64; values above 64 count as 64. Ignored
       on other beats, which always carry 64 bases

Bases are coded A = 0, C = 1, G = 2, T = 3, and the complement of base b is
3 - b. Base 0 of the first beat is the first base of the read. A read is any
number of beats, and a read of L bases has L - 30 k-mers when L is 31 or
more and none otherwise. The valid and ready handshake is the usual one: the
host holds a beat and its fields until it is taken, and the engine may hold
``rd_ready`` low for any number of cycles. ``rd_ready`` is low while
``rst_n`` is asserted, for the count-table clear that follows it, while the
run bit of the control register is clear, and while a memory self-test is
pending or running. While a self-test is pending, though, the rest of a read
that is open on the port is taken whatever the run bit (see Test access
port).

Result stream (east, ``clk``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``res_valid``
     - out
     - a result is offered
   * - ``res_ready``
     - in
     - the host takes the result in this cycle if ``res_valid`` is high
   * - ``res_data[63:0]``
     - out
     - the result, below

.. list-table:: Result word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - tag
     - the read's tag
   * - 26:16
     - taxon
     - the classified taxon; 0 (the root) when unclassified
   * - 37:27
     - score
     - the path sum of the chosen path; 0 when unclassified
   * - 38
     - unclassified
     - no k-mer of the read hit, the read had no k-mer, every walk was
       malformed, or (from release 1.6) the chosen path sum is below the
       minimum score
   * - 39
     - overflow
     - more taxa were counted than the candidate lists hold (see below);
       the result is still exact
   * - 40
     - malformed
     - at least one walk did not reach the root within eight taxa
   * - 41
     - tie
     - two or more paths had the best score, and the taxon is their lowest
       common ancestor
   * - 51:42
     - hits
     - k-mers of the read that hit, saturating at 1023
   * - 63:52
     - kmers
     - k-mers of the read, saturating at 4095

Exactly one result leaves for every read taken, in the order the reads were
taken. ``res_valid`` is low while ``rst_n`` is asserted. A result stays on
the port, unchanged, until it is taken.

Classification
--------------

K-mers
  For a read of bases b[0..L-1], k-mer i (0 <= i <= L-31) has the forward
  value F = sum over j of b[i+j] * 4^(30-j), so the first base is the most
  significant, and the reverse-complement value R = sum over j of
  (3 - b[i+30-j]) * 4^(30-j). The canonical k-mer is the lesser of F and R,
  62 bits.

Hash
  Bit j (0 to 29) of the hash is the parity of the canonical k-mer ANDed with
  row j of the hash matrix. Bits 1:0 are the table bank, bits 9:2 the bucket
  and bits 29:10 the fingerprint. The 30 rows, bit 61 to bit 0, are:

  .. list-table::
     :header-rows: 1

     * - rows
       - values (hexadecimal)
     * - 0 to 5
       - 208c9c759c13b941 07ea2365584201d7 13cf3fa7d64fb570 27fcf96cfadeec41
         3415ea7a7f5b12fa 2c191318793b70df
     * - 6 to 11
       - 20dfd0f4d28e645b 1595b645adb52c4d 2817fd69d0dc313e 25a3a4e31301e4a3
         0121b46ffd421483 1a6f9594617036a4
     * - 12 to 17
       - 0f9b4fdcd9b7e838 324f722999cc553d 167d86d5784aef4e 370b653db7a46da3
         186b7e440724ce6f 13ff8a814f046947
     * - 18 to 23
       - 3050e43f2fb61d41 2ed99fc7db8b7f2a 062217f4f9b21468 19159c32a4478957
         3648e773e372bf04 25b38229db415b5b
     * - 24 to 29
       - 317a81312991ef88 3e40efcfdb2aa93a 1fb32214219c55d6 33c8c2351f45de5b
         086dfefc13121b3d 307457cc4547c9c4

Table lookup
  Each of the four table banks holds 256 buckets of 128 bits. Slot s of a
  bucket (s = 0 to 3) is bits 32s+31:32s: bit 31 valid, bits 30:11 the
  fingerprint and bits 10:0 the taxon. A k-mer hits when a valid slot of its
  bucket holds its fingerprint, and the lowest such slot gives its taxon.

Counting
  Each hit adds one to the read's count of that taxon, saturating at 255.
  Hits of one read are counted in any order, and the result does not depend
  on that order.

Taxonomy
  The parent table gives each of the 2,048 taxa its parent. Taxon 0 is the
  root, and its own entry is never read. Word w (0 to 255) holds taxa 8w to
  8w+7, taxon 8w+e in bits 16e+10:16e, and the other bits are ignored.

Paths and scores
  Every taxon with a nonzero count is a leaf candidate, the root included
  (its path is the root alone). Its path is the taxon, its parent, the
  parent's parent and so on up to and including the root. The path sum is the sum of the counts of the taxa on the path. A
  walk that has visited eight taxa without reaching the root is malformed:
  it is left out of the choice and the result's malformed flag is set.

Choice
  The path with the highest sum wins, and its leaf is the result's taxon.
  Where several well-formed paths share the highest sum, the result's taxon
  is their lowest common ancestor (the deepest taxon on all of them), and
  the tie flag is set. A read whose paths are all malformed, or that had no
  hit, is unclassified.

Minimum score
  From release 1.6 the register at 0x0004 holds a minimum score. A read
  whose chosen path sum is below it leaves as unclassified: taxon 0,
  score 0, bit 38 set and the tie flag clear. Its tag, overflow,
  malformed, hits and kmers fields are the same as without the minimum.
  A sum equal to the minimum is classified. The rule applies to the sum of
  the chosen path, after the choice and the tie rule, so a tie below the
  minimum is unclassified too. With the minimum at 0, its reset value,
  every result equals that of release 1.5.

Overflow
  The engine keeps eight candidates a read for each count bank (taxa with
  equal bits 1:0). When a read counts more distinct taxa in a bank than
  that, the engine sets the overflow flag, finds every counted taxon by a
  scan of the whole count table, and walks all of them. The result is the
  same as without overflow, only later.

Register ring (north, ``ring_clk``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ring_in_valid``
     - in
     - a word arrives
   * - ``ring_in_sof``
     - in
     - the word is a frame's first
   * - ``ring_in_data[31:0]``
     - in
     - the word
   * - ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data[31:0]``
     - out
     - the same, passed on to the next engine

The ring has no back-pressure. The engines of a chip form a chain, and every
word that enters an engine leaves it exactly one ``ring_clk`` cycle later,
changed only as below. A frame is seven words, sent in consecutive cycles:

.. list-table:: Frame
   :header-rows: 1

   * - word
     - contents
   * - 0 (``sof`` high)
     - bits 31:24 hop count, bits 23:20 command, bits 19:0 free for the host
   * - 1
     - address
   * - 2 to 5
     - data, bits 31:0 of the 128-bit data word first
   * - 6
     - reply: bit 0 accepted, bit 1 refused, bit 2 fetch data valid; the other
       bits pass unchanged

Each engine passes a frame on with the hop count decreased by one (modulo
256). The engine that receives a frame with hop count 0 is its target and
carries out its command. A word with ``ring_in_valid`` low is passed on with
``ring_out_valid`` low, and a frame that is cut short (a new ``sof``, or a
gap) is passed on with only its hop count decreased, and is not carried out.

.. list-table:: Commands
   :header-rows: 1

   * - code
     - command
     - action
   * - 0
     - none
     - passed on, nothing done
   * - 1
     - write
     - writes the data to the address
   * - 2
     - read
     - reads the address into the engine's fetch buffer
   * - 3
     - fetch
     - replaces data word 0 with the fetch buffer and sets reply bit 2 if the
       buffer holds the result of a completed read, then empties it. With
       bit 2 clear, data word 0 is free
   * - others
     - none
     - passed on, nothing done

Each completed read replaces the buffer's contents, at most 12 ``ring_clk``
cycles after its reply word. A read that completes while a fetch passes
leaves that fetch's bit 2 clear and its data for the next fetch.

The target sets reply bit 0 when it takes a write or a read and bit 1 when
it refuses one. It refuses while its previous write or read is still being
carried out, while ``rst_n`` is asserted or the count tables are being
cleared after it, and while a memory self-test is pending or running. A
refused command has no effect, and the host repeats it. A fetch is never
refused. After it takes a write or a read, the target refuses for at most
12 ``ring_clk`` cycles, counted between the edges that sample the two reply
words, unless a parent table write waits for walks. Note that a frame reaches the target a few cycles after a core
reset starts before the refusal takes effect. Such a write is carried out
after the reset.

.. list-table:: Addresses
   :header-rows: 1

   * - address
     - access
     - contents
   * - 0x0000
     - read
     - identification, 0x4B4D0001
   * - 0x0001
     - read, write
     - control: bit 0 run (reset 0). The engine takes reads while it is set
   * - 0x0002
     - read
     - state: bit 0 clearing (the count-table clear after ``rst_n``), bit 1 self-test pending or running, bit 2 idle
       (no read in the engine and no result waiting), bit 3 run
   * - 0x0003
     - read
     - results delivered since ``rst_n``, modulo 2^32
   * - 0x0004
     - read, write
     - minimum score (release 1.6): bits 10:0 (reset 0). Release 1.5 reads 0
       here
   * - 0x1000 + 256b + i
     - write
     - bucket i of table bank b (b = 0 to 3), data word 0 to 3 as bits 127:0
   * - 0x2000 + w
     - write
     - word w of the parent table, both copies

The other bits of each register read 0 and ignore writes. Any other
address reads as 0 and ignores writes. A read of a table address returns 0.
A table write may arrive
while reads are classified. A probe that meets a bucket write to the same
bucket sees either the old or the new word, and the order is free. A parent
table write waits until no walk is running and then writes both copies in
one cycle, and walks that would start wait for it. So every walk sees one
parent table throughout.

The minimum score is written and read as the control register is, and is
refused under the same conditions. A write may arrive while reads are in
the engine. Each read is judged by the minimum that the register holds
when its walks have ended and its result word enters the result queue,
which is after its last beat is taken and before its result is first
offered on the port. A write changes the register in the core no earlier
than the rising ``ring_clk`` edge that samples the frame's reply word
(word 6), and at most 6 ``clk`` cycles after that edge. A write of the
control register takes effect within the same bound, so a write that clears
the run bit closes the read port at most 6 ``clk`` cycles after that edge.
So for a minimum score write whose
reply sets bit 0, with no core reset and no self-test request near it (see
below):

- a read whose result is first offered before that ``ring_clk`` edge is
  judged by the old minimum;
- a read whose last beat is taken 6 or more ``clk`` cycles after that
  edge is judged by the new minimum;
- a read between the two is judged by either, and the order is free. Each
  such result equals the one of the old minimum or the one of the new
  minimum.

A core reset clears the register to 0 from the third ``clk`` edge after
``rst_n`` falls. A write and a core reset that meet leave the register as
follows, with R the rising ``ring_clk`` edge that samples the write's reply:

- R 5 or more ``clk`` cycles before ``rst_n`` falls: the write is carried
  out before the reset, and the reset clears it to 0;
- R less than 1 ``clk`` cycle before ``rst_n`` falls, or later: the write
  is carried out after the reset and the register holds the written value.
  The refusal reaches the ring within three ``ring_clk`` cycles of the
  fall, so a reply sampled at the first, second or third rising
  ``ring_clk`` edge after ``rst_n`` falls can still set bit 0;
- R between the two: either, and the order is free;
- a write that a self-test request holds back when ``rst_n`` falls (see
  below): the write is carried out after the reset, and the register holds
  the written value.

A self-test request can also hold a write back. If MBIST_START is loaded at
the falling ``tck`` edge in Update-IR less than 40 ns before R, or less
than 6 ``clk`` cycles after it, the write may wait until the self-test has
ended, and reads judged in the meantime take the old minimum. A ring reset while the write waits drops it,
and the host repeats it. A ring reset alone keeps the register and its
effect on the results, and a write being carried out in the core
completes. In the first
``ring_clk`` cycle after ``rst_n`` ends, the count tables are being
cleared, so a write there is refused and the host repeats it. A frame that
starts in the first or second ``ring_clk`` cycle after ``ring_rst_n`` ends
is dropped as the Resets section says, and one that starts at the third
cycle or later is carried out normally.

Test access port (south, ``tck``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``tms``, ``tdi``
     - in
     - sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - changes on the falling edge of ``tck``, and is low outside the Shift
       states

The controller follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0b0001 and resets to IDCODE. The instructions, as in JTAG boundary
scan: from board-level interconnect test to production and field diagnosis,
section 3, are:

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0b1111 and every unlisted code
     - BYPASS
     - one bit, captures 0
   * - 0b0001
     - IDCODE
     - 32 bits, 0x14B4D001
   * - 0b0010
     - STATUS
     - 64-bit snapshot of the ports and the engine, below
   * - 0b0011
     - MBIST_START
     - one bit, captures 0; starts the memory self-test
   * - 0b0100
     - MBIST_STATUS
     - 32-bit self-test result, below

Data registers shift in at ``tdi`` and out at ``tdo``, least significant bit
first. A snapshot is asked for STATUS and MBIST_STATUS at the falling edge
of ``tck`` in Update-IR when either instruction is loaded, and again at the
falling edge in each Update-DR while it is selected. The snapshot is ready four ``tck`` cycles after the
update, and Capture-DR loads the last completed one. Snapshots sample the
engine while it runs and do not disturb it, as the in-service sampling of
Radar embedded test and diagnosis technology based on boundary scan,
section 1.3, requires.

.. list-table:: STATUS snapshot
   :header-rows: 1

   * - bits
     - contents
   * - 15:0
     - ``rd_tag`` as sampled with the last beat taken, of any kind; 0 after
       ``rst_n`` until a beat is taken
   * - 31:16
     - ``res_data[15:0]`` as on the port
   * - 32
     - ``rd_valid``
   * - 33
     - ``rd_ready``
   * - 34
     - ``res_valid``
   * - 35
     - ``res_ready``
   * - 39:36
     - the state register's bits 3:0
   * - 55:40
     - results delivered since ``rst_n``, bits 15:0
   * - 63:56
     - reads taken since ``rst_n``, bits 7:0

MBIST_START asks for a self-test at the falling edge of ``tck`` in
Update-IR, where the instruction becomes current, so a request is made even
if ``tck`` then stops low. The engine finishes taking
the read on the port (up to and including the beat with ``rd_last``), then
holds ``rd_ready`` low, waits until every result has left (which needs
``res_ready``), and runs March C- on all fourteen memories in parallel at
core speed: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
down (r0), with all-zero and all-one words. The 256-word memories set the
length, 10 x 256 operations. The count memories see the same sequence on
their 64 words. After the test every memory holds zeros, so the tables must
be loaded again, and the engine takes reads again when the run bit is set.
While the test is pending, the port takes the rest of an open read even with
the run bit clear, because the ring refuses every write and read until the
test has ended. A new read still waits for the run bit. No read begins more
than 6 ``clk`` cycles after the falling ``tck`` edge in Update-IR, and a read
open by then is taken to its end. The ring refuses every write and read
whose reply word is sampled 40 ns or more after that edge, until the test
has ended.
A start while a test is pending or running is ignored.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - bits
     - contents
   * - 0
     - done: a test has run to its end since ``rst_n``
   * - 1
     - pending or running
   * - 15:2
     - pass, one bit a memory: table banks 0 to 3 in bits 5:2, parent table
       copies 0 and 1 in bits 7:6, count banks 0 to 3 of side A in bits 11:8
       and of side B in bits 15:12
   * - 31:16
     - core cycles of the last test, from its first operation to its last
       compare, saturating

Clock gating
------------

Every memory port and a few register groups take their clock through a
clock gate, so that an idle port or unit draws no clock power. What follows
holds in operation, with ``scan_en`` low, and is seen at the memory pins and
at the gates' outputs. In shift ``scan_en`` opens every gate.

Each memory port's clock pulses in a core cycle exactly when that port makes
an access in the cycle, and the port's enable pin is high exactly in the
cycles in which its clock pulses. Between accesses the clock stays low. The
address and data pins of an idle port may change freely.

.. list-table:: Memory port clocks
   :header-rows: 1

   * - memories
     - clock pin
     - enable pin
     - accesses
   * - table banks 0 to 3 (``fakeram_256x128``)
     - ``clk``
     - ``ce_in``
     - a probe's bucket read, a table write from the ring, a self-test
       operation
   * - parent table copies 0 and 1 (``fakeram_256x128``)
     - ``clk``
     - ``ce_in``
     - a walk step's read, a parent table write from the ring (both copies
       in one cycle), a self-test operation
   * - count banks, read port (``fakeregfile_64x64``)
     - ``rclk``
     - ``ren_in``
     - a hit update's read, a walk's count read, a self-test read
   * - count banks, write port (``fakeregfile_64x64``)
     - ``wclk``
     - ``wen_in``
     - a hit update's write, a word of a whole-table clear (after ``rst_n`` or an overflowed read), a candidate
       byte cleared after a walk, a self-test write

The engine also gates the clocks of the self-test sequencer, of each walker
and of the table write data register. Their clocks may run only in these
cycles:

.. list-table:: Unit clocks
   :header-rows: 1

   * - unit
     - clock may run
   * - self-test sequencer
     - while the core reset is applied, from a self-test request reaching
       the core until the test's result is in MBIST_STATUS, and in no other
       cycle
   * - walker 0 and walker 1
     - while the core reset is applied, while a read is in the engine (taken
       and its result not yet taken on the result port), and while a parent
       table write from the ring is being carried out
   * - table write data
     - while a table write from the ring is being carried out

So an engine that holds no read, carries out no ring write and runs no
self-test stops every one of these clocks and every memory clock. The
clocks stop within 100 core cycles of the last of these events, which
covers the count-table clear after ``rst_n`` and the drain of the self-test.
The registers behind the gates that synthesis infers load as their enables
say, and those gates are covered by the capture tests (doc/test.rst), not by
this rule.

Scan (south)
------------

``scan_en`` selects shift and opens every clock gate, and the sixteen chains
run from ``scan_in[k]`` to ``scan_out[k]`` on ``clk`` and ``ring_clk``, which
the tester runs in phase at 100 MHz. With ``scan_en`` low a capture pulse
loads every register as one cycle of operation does, each clock gate
following its enable. ``scan_mode`` is read by nothing from release 1.2 (in
release 1.1 it held every clock gate open in capture), and it stays a port
that the constraints use to name the test modes. Both are held low in
operation. The reset synchronizers are scan flops in the chains, so capture
takes the core and ring resets from the loaded pattern. The chain order is a
hand-off file of the layout.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
     - what the other domains see
   * - ``rst_n``
     - 40 ns (four ``ring_clk`` cycles)
     - clears the read path, lanes, count banks, walkers, result queue, the
       control register, the minimum score (release 1.6) and the self-test; ``rd_ready`` and ``res_valid``
       are low (from the third ``clk`` edge, see below). When it ends, both count tables are cleared (64 cycles)
       before ``rd_ready`` can rise. Table contents are kept
     - the ring refuses commands (reply bit 1) once it has seen the reset,
       and a fetch still answers. A command taken just before is carried out
       after the reset. The TAP keeps its state, and a snapshot or self-test
       request left open is served after the reset
   * - ``ring_rst_n``
     - 40 ns (four ``ring_clk`` cycles)
     - clears the ring node and the fetch buffer; ``ring_out_valid`` is low
       and arriving words are dropped. The engine's registers keep their
       values
     - a command being carried out in the core completes; the core is not
       otherwise affected. A read that completes in the core after the ring
       reset leaves the fetch buffer empty
   * - ``trst_n``
     - 20 ns (one ``tck`` cycle)
     - puts the controller in Test-Logic-Reset with IDCODE, at once
     - a snapshot or self-test request completes in the core if ``trst_n``
       falls one ``tck`` cycle or more after the falling edge in the
       Update-IR or Update-DR state that made it, and may be dropped if it
       falls sooner (the host then asks again). While ``rst_n`` is applied
       the core takes no request, so ``trst_n`` drops a request held open
       across the core reset. A self-test that has started runs to its end

Each reset may be asserted alone or with the others, in any order. When
``rst_n`` and ``ring_rst_n`` overlap, a command that the ring had accepted
but the core had not yet carried out is lost, as at power-up. A host that
resets either side repeats its last command once both are out of reset. The
engine comes out of each reset in the state above at its minimum length.
``rst_n`` and ``ring_rst_n`` pass through two-flop synchronizers of their
own clocks on both edges. A beat or ring word sampled at the first two rising
edges of its clock after the pin falls is still handled as without the
reset, and the reset acts on samples from the third edge on. It ends the same
way: samples at the first two edges after the pin rises still see the reset,
and the third edge is the first normal one. The first beat after ``rst_n`` is
taken only after the count-table clear. A frame whose first word is sampled
at the third edge after ``ring_rst_n`` rises, or later, is handled normally.

Throughput and latency
----------------------

The engine has five probe lanes (``LANES`` = 5). A read of L bases takes
at least max(1, ceil((L - 30) / 5)) cycles on the read path, and the engine
sustains a read of 150 bases every 50 cycles or better when each read's hits
fall on at most five taxa and its k-mers spread over the four table banks as
hashed random k-mers do. A read takes at least as many cycles as it has
k-mers on one table bank. These figures hold at ``LANES`` = 5, the value that
is built and released. Without bank conflicts, a hit is written to its count table at most 12
cycles after its k-mer leaves the extractor. A walk climbs one level every
two cycles.

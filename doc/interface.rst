Guttera-MRG interface
=====================

Guttera-MRG builds the HEVC merge candidate lists of one 32x32 merge estimation
region (MER) per command, for the 41 prediction units (PUs) of the encoder's
partition set, and sends them to the mode-decision engine (MD) over a
valid/ready link. This document gives what is seen at the ports and registers,
exactly enough to build a testbench from. It describes release 1.3, and the
Guttera-MRG integration notes, section "Release 1.3 crossing mends", give where
release 1.2 differs. The block plan and the derivation of its budgets are in
the Guttera-MRG plan.

Every link is valid/ready. A transfer happens on a rising edge of ``clk`` where
valid and ready are both high. Data is taken only on a transfer, so a source
may withdraw or change a beat that has not been taken. ``LANES`` is 3 in this
design, so ``list_data`` is 960 bits wide and a region takes 14 list beats.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low, synchronized inside
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, deasserted on an ``hclk`` edge
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - clk
     - region command link
   * - ``cmd_ctu_x``, ``cmd_ctu_y``
     - in
     - 6, 6
     - clk
     - CTU column and row of the region
   * - ``cmd_region``
     - in
     - 2
     - clk
     - z-order index of the region in its CTU: 0 top-left, 1 top-right,
       2 bottom-left, 3 bottom-right
   * - ``cmd_avail``
     - in
     - 4
     - clk
     - availability of the left [0], above-left [1], above [2] and
       above-right [3] CTUs (picture, slice and tile edges)
   * - ``cmd_slice_start``
     - in
     - 1
     - clk
     - the region starts a slice and takes the latest committed register set
   * - ``wb_valid``, ``wb_ready``, ``wb_last``
     - in, out, in
     - 1
     - clk
     - motion write-back link
   * - ``wb_data``
     - in
     - 512
     - clk
     - one row of eight 4x4 motion entries, entry i in bits 64i+63 to 64i
   * - ``list_valid``, ``list_ready``, ``list_last``
     - out, in, out
     - 1
     - clk
     - list link
   * - ``list_data``
     - out
     - LANES*320
     - clk
     - one PU per lane, five candidates of 64 bits per PU
   * - ``col_valid``, ``col_ready``
     - in, out
     - 1
     - clk
     - collocated fill link from the motion DMA
   * - ``col_data``
     - in
     - 64
     - clk
     - one 16x16 collocated motion entry
   * - ``col_ctu_x``, ``col_ctu_y``
     - in
     - 6, 6
     - clk
     - CTU of the entry
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite subordinate inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - hclk
     - AHB-Lite subordinate outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (bypasses the core reset synchronizer)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains; chain 15 is on ``hclk``, chains 0 to 14 on ``clk``

Every output comes from a flip-flop. ``scan_out`` is driven low in the RTL and
connected to the chains after placement.

Motion entry
------------

Motion is stored, written back, filled and listed in one 64-bit format.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - mvL0 x, two's complement, quarter sample
   * - 27:14
     - mvL0 y
   * - 30:28
     - refIdxL0
   * - 31
     - predFlagL0
   * - 45:32
     - mvL1 x
   * - 59:46
     - mvL1 y
   * - 62:60
     - refIdxL1
   * - 63
     - predFlagL1

An entry with both flags low is intra or unavailable. The fields of a list
whose flag is low carry no meaning, are never compared, and may hold any value
on input.

Normal operation
----------------

The MD sends a command for each region that has a sample inside the picture,
in coding order: CTUs in tile scan, and inside a CTU the regions in z-order.
The block answers each command with exactly ``ceil(41/LANES)`` list beats, the
last with ``list_last``. The MD then writes back the motion it chose for the
region as exactly eight beats, rows 0 to 7 from top to bottom, the eighth with
``wb_last``. The block needs that write-back before it can list the next
region, because the next region's neighbors come from it.

- ``cmd_ready`` is high while the block holds no command that it has not
  started. A command may therefore be accepted while the previous region is
  still being listed, and it must be, to reach the loop figure below.
- ``wb_ready`` rises at the edge after the one that accepts the region's last
  list beat, so the first write-back beat is accepted two edges after that
  beat at the earliest. It falls after the eighth beat. A write-back offered
  earlier waits.
- After reset no region is outstanding, so the first region is listed without
  waiting for a write-back.
- Region commands for a CTU with ``cmd_avail[0]`` set must follow the regions
  of the CTU to its left. The block holds only the current and the left CTU.
- Pictures and tile columns are at least two CTUs wide. A narrower tile column
  would need the above row of the region just listed before its copy into the
  line buffers.

Loop figure: from the edge that accepts region N's last write-back beat to the
edge that accepts region N+1's last list beat there are at most
``ceil(41/LANES) + 8`` cycles (22 at three lanes) when ``list_ready`` stays
high, the command for N+1 was accepted at least 7 cycles before N's first
write-back beat, the fill beats that N+1 waits for (its own CTU, and for
regions 1 and 3 the CTU to its right) were accepted at least 13 cycles before
the edge that accepts N's last write-back beat, and N+1 needs no register set
that has not yet arrived. The design then takes ``ceil(41/LANES) + 7`` (21 at
three lanes). An engine that sends each command as soon as ``cmd_ready``
allows meets the command lead.

PU order and list beats
-----------------------

PU p is sent on beat ``p / LANES`` in lane ``p % LANES``. Lanes past PU 40 on
the last beat carry zero. Candidate k of lane l is in
``list_data[320*l + 64*k + 63 : 320*l + 64*k]``. Positions are in samples
relative to the region's top-left corner.

.. list-table::
   :header-rows: 1

   * - PU
     - coding unit
     - partition
     - x, y, width, height
   * - 0
     - 32x32
     - 2Nx2N
     - 0, 0, 32, 32
   * - 1, 2
     - 32x32
     - 2NxN
     - 0, 0, 32, 16 and 0, 16, 32, 16
   * - 3, 4
     - 32x32
     - Nx2N
     - 0, 0, 16, 32 and 16, 0, 16, 32
   * - 5+5c to 9+5c
     - 16x16 number c (c = 0 to 3, z-order: at 16*(c%2), 16*(c/2))
     - 2Nx2N, 2NxN (two), Nx2N (two), in that order
     - as for 32x32, halved, at the CU's position
   * - 25+j
     - 8x8 number j (j = 0 to 15, z-order)
     - shared list, as 2Nx2N
     - x = 8*(j[0] + 2*j[2]), y = 8*(j[1] + 2*j[3]), 8, 8

The 8x8 CUs have one list each, the shared merge list of the standard for a
parallel merge level above 2. The MD applies the restriction of bi-prediction
for 8x4 and 4x8 PUs to that list itself.

Merge list derivation
---------------------

Each list follows ITU-T H.265 section 8.5.3.2.2 to 8.5.3.2.5 for
Log2ParMrgLevel 5, with the rules below where this block fixes a choice.
The reference model (model/merge.py) is the executable form of this section.

Spatial candidates. A1 (x-1, y+h-1), B1 (x+w-1, y-1), B0 (x+w, y-1),
A0 (x-1, y+h) and B2 (x-1, y-1) are taken in the order A1, B1, B0, A0, B2. A
position inside the region is unavailable. A position outside it is available
when all of these hold:

- its CTU is available: the region's own CTU, or the CTU that ``cmd_avail``
  marks for it,
- it has been coded, which rules out everything below the region's bottom edge
  except the lower half of the left CTU for region 0, and everything right of
  the region's right edge except the above-right position of regions 0, 1
  and 2,
- it lies inside the picture (x below the picture width, y below the picture
  height),
- the stored entry has at least one prediction flag set.

Pruning compares B1 with A1, B0 with B1, A0 with A1, and B2 with A1 and with B1,
each only when the other position is available, whether or not its candidate
was itself pruned. B2 is considered only when fewer than four of A1, B1, B0
and A0 are in the list after pruning. Two entries are equal when
their prediction flags are equal and, for each list whose flag is set, their
vectors and reference indices are equal.

Temporal candidate. It is added after the spatial candidates when
temporal MVP is enabled in the set, with refIdxLX 0, using the bottom-right
collocated block when it is usable, else the centre block, as in section
8.5.3.2.8. The bottom-right block at (x+w, y+h) is usable when that position is
inside the picture and in the CTU row of the region's CU, and the collocated
entry is not intra. Collocated positions are rounded down to the 16x16 grid. In
a P slice only list 0 is derived. Scaling follows section 8.5.3.2.8 with the
collocated POC table of the register set (below), the clipped distances td and
tb, and the distance scale factor; where the two POC differences are equal, or
td is 0, the vector is taken unscaled. The scaled vector is clipped to 16 bits
as the standard says.

NoBackwardPredFlag is set when no active reference picture follows the
current one: RefPicList0 up to num_ref_idx_l0_active and, in B slices only,
RefPicList1 up to num_ref_idx_l1_active. In P slices software writes
collocated_from_l0 as 1, the value that the standard infers.

Combined bi-predictive candidates (B slices) and zero candidates follow
sections 8.5.3.2.4 and 8.5.3.2.5. POCs are compared through the reference
lists of the register set. The zero candidates count refIdx up to
num_ref_idx_l0_active (P) or the smaller of both active counts (B).

Vector range. The block carries temporal and combined candidates at 16 bits
inside. A candidate in the list whose vector component, in a list whose flag
is set, lies outside -8192 to 8191 is sent as all zero. It keeps its place and
still takes part in the combined derivation with its full value, so the list
order matches the decoder's. The MD must not choose an all-zero candidate
below MaxNumMergeCand.

Output form. Candidates at index MaxNumMergeCand and above are zero. In every
sent candidate, the fields of a list whose flag is low are zero.

Collocated fill
---------------

A fill beat is one 16x16 entry of the collocated picture, tagged with its CTU.
The DMA sends 16 beats per CTU in raster order inside the CTU, for each CTU in
the order in which the commands will first name it. After the last CTU of a
tile row, when the CTU to its right is inside the picture, the DMA also sends
that right-hand CTU, because temporal candidates cross tile edges. The DMA
sends every CTU whatever the slice's temporal MVP setting. An intra block is
sent with both flags low.

The block keeps a ring of eight CTU slots in fill order. A region waits until
its own CTU's slot is full and, for regions 1 and 3, the slot of the CTU to the
right when that CTU lies inside the picture. When the temporal unit starts the
first region of a new CTU, slots are freed from the oldest end until the
oldest holds that CTU or the ring is empty. Stopping at the CTU itself, and not
at its right-hand neighbour, keeps a slot of the previous picture from
answering a lookup when two small pictures follow each other. ``col_ready`` is
low while all eight slots are taken. A fill never writes a slot that a region
is reading.

The reference indices of a collocated entry point into one picture-wide
collocated POC table per list (registers COL_L0 and COL_L1). The DMA remaps
each collocated slice's indices to that table.

Registers
---------

The register port is an AHB-Lite subordinate on ``hclk``. All registers are
32 bits wide at word addresses. Accesses of other sizes act on the whole word.
Reads of an unmapped address return zero, and writes to one are ignored, both
with OKAY. Bits outside the listed fields, and a read of COMMIT, return 0.
Writes to ID, to the read-only bits of STATUS and to bits outside the fields
are ignored with OKAY. A read directly behind a write to the same register
returns the written value. OKAY transfers have no wait state. ERROR is the
standard two-cycle response.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - [31:8] 0x4D5247, [7:0] LANES
   * - 0x004
     - STATUS
     - RO, W1C
     - [0] COMMIT_OPEN, [1] CORE_RESET (W1C), [2] WB_ERROR, [3] BAD_VALUE (W1C)
   * - 0x008
     - COMMIT
     - WO
     - write [0] = 1 to commit the shadow registers
   * - 0x010
     - SLICE
     - RW shadow
     - [0] B slice, [3:1] MaxNumMergeCand (1 to 5), [7:4] num_ref_idx_l0_active
       (1 to 8), [11:8] num_ref_idx_l1_active (1 to 8), [12] temporal MVP
       enabled, [13] collocated_from_l0
   * - 0x014
     - PICTURE
     - RW shadow
     - [11:0] width, [27:16] height, in samples, multiples of 8; width 128 to
       3840, height 8 to 2160
   * - 0x018
     - POC
     - RW shadow
     - [15:0] current POC, [31:16] collocated picture POC
   * - 0x020 + 4k
     - REF_L0_k (k = 0 to 3)
     - RW shadow
     - [15:0] POC of RefPicList0[2k], [31:16] POC of RefPicList0[2k+1]
   * - 0x030 + 4k
     - REF_L1_k
     - RW shadow
     - the same for RefPicList1
   * - 0x040 + 4k
     - COL_L0_k
     - RW shadow
     - POCs that list-0 reference indices of collocated entries name
   * - 0x050 + 4k
     - COL_L1_k
     - RW shadow
     - the same for list 1

POCs are 16-bit two's complement. Differences are formed at 17 bits and then
clipped to -128 to 127 for scaling. Long-term references are not supported.

- COMMIT_OPEN is high from a COMMIT write until the acknowledge of that
  commit's own copy has been seen and has returned low, and while any
  acknowledge of the core is high. A shadow write or a COMMIT write while it
  is high gets ERROR and changes nothing. A COMMIT write still in its data
  phase already counts as open, so a write directly behind it gets ERROR too.
  A COMMIT write with bit 0 low does nothing and opens no commit, so a write
  directly behind it is served as usual.
- A SLICE or PICTURE write with a field out of its range is ignored and sets
  BAD_VALUE. This refuses a picture narrower than two CTUs.
- CORE_RESET is set by every core reset, however short, and stays set until
  written with 1. The core keeps signalling its reset to the register port
  until it sees the bit set, so a core reset during ``hresetn`` sets it once
  ``hresetn`` has risen. A write of 1 while the port still sees that signal
  leaves the bit set. After a core reset, software must commit again, and see
  COMMIT_OPEN read 0, before a slice-start command.
- WB_ERROR is set when a write-back beat's ``wb_last`` disagrees with its
  position (high on a beat other than the eighth, or low on the eighth). It is
  cleared only by a core reset. ``hresetn`` keeps it, and a STATUS read shows
  it in every cycle, the first ones after ``hresetn`` included.
- Shadow registers are not reset, so software writes all of them before the
  first commit.

Commit and register sets
------------------------

COMMIT raises a level request to the core, with a tag that each COMMIT
toggles. The core copies the shadow into its ``next`` set once for each
request, computes the scale factors and POC tables there, and then raises its
acknowledge, which returns the tag of the request it copied. The request falls
when an acknowledge with its own tag is seen, and the acknowledge falls when
the request is seen low or with another tag. ``next`` is busy from the copy
until its tables are written. ``hresetn`` keeps the tag, and a core reset
clears it.

A command with ``cmd_slice_start`` waits until ``next`` is not busy. Its region
uses ``next`` throughout, and ``next`` becomes ``active`` when the previous
region's last beat has left the lanes. Every other region uses ``active``.

- A slice-start command is offered only once COMMIT_OPEN has read 0 for the
  commit of its set. One taken while that commit is open may take the set
  that ``next`` held before, which after a core reset is the cleared set.
- A copy that would start after a slice-start command has been accepted waits
  until that command has moved ``next`` to ``active``, so a later commit never
  replaces the set that an accepted command needs. The request stays open
  meanwhile.
- ``next`` holds one set. Software therefore commits the set of a slice only
  after the command that starts the previous slice has been accepted. A commit
  made earlier replaces a set that no command has taken yet.
- A commit cut by ``hresetn``: the request falls, and the fabric keeps its
  tag. If the core sees the request fall, or come back with another tag,
  before its computation ends, it finishes the computation without
  acknowledging. ``next`` then holds a set computed while the shadow registers
  were free to change, and a slice-start command takes it as it stands once
  ``next`` is not busy. If the computation ends first, the core acknowledges
  the cut request and drops the acknowledge when it sees the request low or
  with another tag. That acknowledge returns the cut request's tag, so it
  never closes a later commit. What software sees and must do after
  ``hresetn`` is given in the Reset section.

Reset
-----

.. list-table::
   :header-rows: 1

   * - event
     - what happens
   * - ``rst_n`` low
     - the core domain stops: ``cmd_ready``, ``wb_ready``, ``col_ready``,
       ``list_valid`` and ``list_last`` are low, in-flight regions, collocated slots, ``next``
       and ``active`` are cleared, the motion and line stores keep stale
       contents. An open commit request stays open and is served after the
       reset. CORE_RESET is set, for a reset of any width.
   * - ``hresetn`` low
     - AHB transfers are ignored with ``hreadyout`` high. The request,
       CORE_RESET and BAD_VALUE are cleared. WB_ERROR, the commit tag and the
       shadow registers are kept. A transfer in the first ``hclk`` cycle after
       ``hresetn`` rises is served. Until the next COMMIT, COMMIT_OPEN reads 1
       while the core's acknowledge, as the register port sees it, is high
       (after a cut commit, the cut request's acknowledge) and 0 otherwise. A
       COMMIT written while it is 1 gets ERROR. One written while it is 0,
       also as the first transfer after a one-cycle ``hresetn``, is served by
       a new copy, and COMMIT_OPEN stays 1 until that copy's acknowledge has
       been seen and has fallen. After ``hresetn`` has cut a commit, software
       must commit again, and see COMMIT_OPEN read 0, before a slice-start
       command.

``rst_n`` is synchronized inside, so the core domain follows it a few clk
edges late, and the port flops follow one edge ahead of the rest. Let edge k
be the first rising edge of ``clk`` at which ``rst_n`` is low. ``cmd_ready``,
``wb_ready``, ``col_ready``, ``list_valid`` and ``list_last`` are low after
edge k+2, and the rest of the core domain is reset at edge k+3. A transfer at
edge k+2 or before is taken by logic that is not yet in reset, and is then
cleared with the rest of the in-flight work. Let edge m be the first edge at
which ``rst_n`` is high again. The core domain leaves reset at edge m+3, and
the ports may rise after edge m+2, so a transfer at edge m+3 is served. With
``rst_n`` low at a single edge (m = k+1) the core domain is reset at edge m+2,
and the ports may rise one edge later. With ``test_mode`` high the
synchronizer is bypassed.

After ``rst_n`` rises, the MD and the DMA start again as after power-up: the
next command starts a slice, and the DMA fills from that command's CTU on. A
region before a reset is never listed after it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - write-back against gather on a motion bank
     - they never meet on one entry. Reads of region N+1 that do not depend on
       region N finish before N's write-back can start. The read that depends
       on N's last row comes one cycle after that row is written.
   * - line-buffer copy against above-row reads
     - they never meet: the reads finish before the write-back that feeds the
       copy can start. The copy goes first if both were ever requested.
   * - fill against reads in the collocated window
     - a fill writes only a free slot, and reads use only full slots.
   * - shadow write against an open commit
     - ERROR, shadow unchanged.
   * - slice start against a commit
     - as in the section on register sets. A slice start is offered only once
       COMMIT_OPEN has read 0 for the commit of its set.
   * - next command during a region
     - taken at once. It loads the neighbor registers only after the region's
       last beat has left the crossbar.
   * - write-back offered early
     - waits with ``wb_ready`` low, as in the section on normal operation.
   * - command link misuse
     - a command is taken as given. A region named out of coding order, or a
       ``cmd_avail`` bit set for a CTU that was not listed, gives lists built
       from whatever the stores hold, and the block goes on. A command
       withdrawn before ``cmd_ready`` is simply not taken.
   * - write-back with a wrong beat count
     - the block takes exactly eight beats per region and counts them itself.
       A mismatch of ``wb_last`` sets WB_ERROR. Further beats wait for the
       next region.

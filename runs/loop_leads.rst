Loop figure leads
=================

The interface's loop figure held only for commands accepted "before N's
first write-back beat" and fills "already arrived", which does not give 21
cycles. We measured the leads at which the block gives them, on the RTL and
testbench with the long-term patches of c69eecb (before the crossing mends,
which touch only the commit and reset paths), at 870 and 943 ps with
``list_ready`` high.

The runs used a scratch copy of the patched testbench that holds back one
fill, or one command, so that its last beat is accepted j cycles before
edge 0 (the edge that accepts region N's last write-back beat), or the
command L cycles before N's first write-back beat. Each point took two
runs: one without the hold to find edge 0, and one with it, which checked
that edge 0 stayed put and that the printed edges give the intended j or L.
A second copy that only watches the ports gave the same edges. The scratch
benches are not committed, and no waveform was read (Verilator 5.046 stops
with an internal error when it traces this bench).

::

   fill lead j     0    1 to 10    11   12   13   14 to 20
   loop cycles     34   34 - j     23   22   21   21

   command lead L  1    2    3    4    5    6    7 to 12
   loop cycles     27   26   25   24   23   22   21

Both periods gave the same figures. The fill rows come from regions 1 that
wait for the CTU to their right (ordinals 41, 69 and 105 of the workload
case) and regions 0 at the start of a tile row (64 and 96), with the whole
fill or only its last beat held. In legal command order, regions 2 and 3
never wait for a fresh fill, since region 0 or 1 needed it first. The
command rows cover regions 0 to 3 (ordinals 41 to 44, 64 and 69). Holding
both at once gives the larger of the two figures, so the limits do not
interact.

The interface now states the leads: the command accepted at least 7 cycles
before N's first write-back beat, and the fills that N+1 waits for accepted
at least 13 cycles before edge 0. The workload run's command lead is 48
cycles and its DMA runs several CTUs ahead, so it never meets either limit.

The same runs show that a region takes 30 cycles in steady state, not 29:
``wb_ready`` rises in the cycle after the edge that takes the last list
beat, so the first write-back beat is taken two edges after it. The plan's
loop budget and the design review's S5 row now give 30.

Partition: choice of the rebase width
=====================================

The rebase width is the partition's one sizing parameter. We synthesized the
partition at both widths from the same sources (commit 0cd4352), with
``make synth-part`` and ``REBASE_WIDTH`` set to 8 in a copy of
``mop_pkg``.

==============  ========  ========
Unit            16        8
==============  ========  ========
u_assembler     9,247     9,247
u_staging       7,122     7,124
u_rotate        3,206     3,795
u_drain         2,654     2,445
u_pack          2,525     2,416
u_prefix        1,241     1,271
u_bist          984       1,063
u_input         547       547
own logic       1,282     1,206
total           28,808    29,114
registers       12,272    12,273
area (um2)      10,914    10,913
==============  ========  ========

Width 8 saves 209 cells in the drain, which holds the rebase adders, and the
other units move by synthesis noise of a few hundred cells either way. Width 8
would also need a one-row holding register at the ring write (512 flip-flops
and their select in the spine) and costs 16 cycles a full workgroup (257
instead of 241). Width 16 is therefore both the partition nearest the
estimate of 24,000 cells and the smaller design overall, so ``REBASE_WIDTH``
stays 16.

The partition is 20% over its estimate at either width. The 16 partial rows
(8,192 flip-flops and their 16:1 selection, 9,247 cells) and the staging
buffer's registers (7,122) are most of it, and neither depends on the width.
The estimate is kept as it is, and nothing was cut or added to meet it.

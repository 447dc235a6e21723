Bank map
========

Each core keeps its 5-bit edge messages in four two-port 512x32 macros and its
4-bit channel values in a fifth. The four edge macros split the twelve lanes
into two lane groups of six, and each lane group into an even and an odd macro
by bit 0 of the word address. Any two adjacent words of a block therefore sit
in the two macros of one lane group and can be read in the same cycle. This
map is used by both the RTL and the reference model, and the model's edge
addresses are checked against it at every rate.

Macros
------

.. table:: Macros of one core

   =========  ==========  =====  ===========  ===============================
   macro      lane group  lanes  word parity  contents
   =========  ==========  =====  ===========  ===============================
   g0_even    0           0-5    even         edge messages, boundary metrics
   g0_odd     0           0-5    odd          edge messages, boundary metrics
   g1_even    1           6-11   even         edge messages, boundary metrics
   g1_odd     1           6-11   odd          edge messages, boundary metrics
   channel    none        none   any          channel values, two halves
   =========  ==========  =====  ===========  ===============================

In an edge macro, lane l occupies bits 5*(l mod 6)+4 to 5*(l mod 6), so six
lanes fill bits 29 to 0 and bits 31 and 30 are spare. The macro address is the
word address shifted right by one.

Edge words
----------

Every block of the parity-check matrix except the identity of v3 is stored.
Blocks are numbered column by column in codeword order (skipping v3), within a
column by block row (1, 2, 3) and within a block row in the order in which the
matrix writes its permutations. At rate 1/2 the blocks of v5 are therefore I
and Pi1 of row 1, Pi2, Pi3 and Pi4 of row 2, and I of row 3.

A block holds its M edges in variable order as four sub-blocks of
W = ceil(Z/12) words (11, 6 and 3 words at Z = 128, 64 and 32). Block b starts
at word 4*W*b. The edge of the variable at position t of its column block
(sub-block q = t div Z, offset o = t mod Z) is at word 4*W*b + q*W + o div 12,
lane o mod 12. The last word of every sub-block is only partly filled (8, 4
and 8 lanes), and at Z = 64 lane group 1 has no lane in it. The edge region
ends at word E = 4*W*blocks.

Boundary metrics
----------------

The accumulator's boundary metrics sit in the words above the edge region, in
the same lane layout, in two regions of 2W words. Region r starts at word
E + 2*W*r. F_in(w) of window w (0 to Z-1) is at word E + 2*W*r + w div 12,
lane w mod 12, and B_in(w) is at word E + 2*W*r + W + w div 12, lane w mod 12.

Iteration i of a frame (counted from 1) writes region i mod 2 and reads the
other one, so the first iteration writes region 1 and the second writes
region 0. A single region does not work, because a window group writes
F_out of window w over F_in of window (w + phi_1(0)) mod Z, which a later
group of the same pass has not read yet. In the first iteration the reads are
ignored and the metrics are 0.

Channel bank
------------

The channel macro holds eight 4-bit values a word. Half h (0 or 1) of the
double buffer holds codeword position p at word h*256 + p div 8, bits
4*(p mod 8)+3 to 4*(p mod 8). A word is one input beat, so a frame fills words
0 to 255 (rate 1/2), 0 to 191 (rate 2/3) or 0 to 159 (rate 4/5) of its half.
Punctured positions are not stored and read as 0.

Address ranges
--------------

The tables give each block's word range and the macro address range that it
takes in each of the four edge macros. Columns are numbered from 0 in codeword
order, so v3 is column 2, 4 and 8 and v5 is column 4, 6 and 10 at the three
rates. Each region row covers both F_in and B_in of that region. Since E and
2W are even, the two regions never share a macro address.

Rate 1/2
~~~~~~~~

Z = 128, W = 11, 14 blocks, E = 616.

.. table:: Edge macro addresses, rate 1/2

   ========  ======  ===  =====  =======  ===============
   block     column  row  entry  words    macro addresses
   ========  ======  ===  =====  =======  ===============
   0         0       2    I      0-43     0-21
   1         0       3    I      44-87    22-43
   2         1       2    I      88-131   44-65
   3         1       3    Pi5    132-175  66-87
   4         1       3    Pi6    176-219  88-109
   5         3       2    I      220-263  110-131
   6         3       3    Pi7    264-307  132-153
   7         3       3    Pi8    308-351  154-175
   8         4       1    I      352-395  176-197
   9         4       1    Pi1    396-439  198-219
   10        4       2    Pi2    440-483  220-241
   11        4       2    Pi3    484-527  242-263
   12        4       2    Pi4    528-571  264-285
   13        4       3    I      572-615  286-307
   region 0                      616-637  308-318
   region 1                      638-659  319-329
   ========  ======  ===  =====  =======  ===============

Rate 2/3
~~~~~~~~

Z = 64, W = 6, 22 blocks, E = 528.

.. table:: Edge macro addresses, rate 2/3

   ========  ======  ===  =====  =======  ===============
   block     column  row  entry  words    macro addresses
   ========  ======  ===  =====  =======  ===============
   0         0       2    Pi9    0-23     0-11
   1         0       2    Pi10   24-47    12-23
   2         0       2    Pi11   48-71    24-35
   3         0       3    I      72-95    36-47
   4         1       2    I      96-119   48-59
   5         1       3    Pi12   120-143  60-71
   6         1       3    Pi13   144-167  72-83
   7         1       3    Pi14   168-191  84-95
   8         2       2    I      192-215  96-107
   9         2       3    I      216-239  108-119
   10        3       2    I      240-263  120-131
   11        3       3    Pi5    264-287  132-143
   12        3       3    Pi6    288-311  144-155
   13        5       2    I      312-335  156-167
   14        5       3    Pi7    336-359  168-179
   15        5       3    Pi8    360-383  180-191
   16        6       1    I      384-407  192-203
   17        6       1    Pi1    408-431  204-215
   18        6       2    Pi2    432-455  216-227
   19        6       2    Pi3    456-479  228-239
   20        6       2    Pi4    480-503  240-251
   21        6       3    I      504-527  252-263
   region 0                      528-539  264-269
   region 1                      540-551  270-275
   ========  ======  ===  =====  =======  ===============

Rate 4/5
~~~~~~~~

Z = 32, W = 3, 38 blocks, E = 456.

.. table:: Edge macro addresses, rate 4/5

   ========  ======  ===  =====  =======  ===============
   block     column  row  entry  words    macro addresses
   ========  ======  ===  =====  =======  ===============
   0         0       2    Pi21   0-11     0-5
   1         0       2    Pi22   12-23    6-11
   2         0       2    Pi23   24-35    12-17
   3         0       3    I      36-47    18-23
   4         1       2    I      48-59    24-29
   5         1       3    Pi24   60-71    30-35
   6         1       3    Pi25   72-83    36-41
   7         1       3    Pi26   84-95    42-47
   8         2       2    Pi15   96-107   48-53
   9         2       2    Pi16   108-119  54-59
   10        2       2    Pi17   120-131  60-65
   11        2       3    I      132-143  66-71
   12        3       2    I      144-155  72-77
   13        3       3    Pi18   156-167  78-83
   14        3       3    Pi19   168-179  84-89
   15        3       3    Pi20   180-191  90-95
   16        4       2    Pi9    192-203  96-101
   17        4       2    Pi10   204-215  102-107
   18        4       2    Pi11   216-227  108-113
   19        4       3    I      228-239  114-119
   20        5       2    I      240-251  120-125
   21        5       3    Pi12   252-263  126-131
   22        5       3    Pi13   264-275  132-137
   23        5       3    Pi14   276-287  138-143
   24        6       2    I      288-299  144-149
   25        6       3    I      300-311  150-155
   26        7       2    I      312-323  156-161
   27        7       3    Pi5    324-335  162-167
   28        7       3    Pi6    336-347  168-173
   29        9       2    I      348-359  174-179
   30        9       3    Pi7    360-371  180-185
   31        9       3    Pi8    372-383  186-191
   32        10      1    I      384-395  192-197
   33        10      1    Pi1    396-407  198-203
   34        10      2    Pi2    408-419  204-209
   35        10      2    Pi3    420-431  210-215
   36        10      2    Pi4    432-443  216-221
   37        10      3    I      444-455  222-227
   region 0                      456-461  228-230
   region 1                      462-467  231-233
   ========  ======  ===  =====  =======  ===============

Check
-----

``python3 scripts/check_bank_map.py`` (``make bank-map``) reads the tables
above and compares them with every edge and boundary address that the model
gives at every rate. It fails when an address falls outside its block's or
region's range or its macro's lane group or word parity, when a range is wider
than the addresses in it, when two values share a macro, address and lane, or
when an address reaches 512. It also walks the window groups of three
iterations in order and fails when a group reads a boundary metric that was
not written by the iteration before, which is what a single region would give.

On the tables of this file it prints::

   rate 1/2: 7168 edges and 539 groups checked
   rate 2/3: 5632 edges and 486 groups checked
   rate 4/5: 4864 edges and 435 groups checked
   bank map passed

We also run it on wrong maps, so that a check which passes everything would
be seen. ``--corrupt KIND`` changes the tables in memory after they are read:

- ``swap-macros`` swaps the lanes and lane groups of g0_odd and g1_odd.
- ``swap-blocks`` swaps the word and address ranges of blocks 8 and 9 at
  rate 1/2 (I and Pi1 of v5 in row 1, which the accumulator reads).
- ``shift-region`` moves region 1 at rate 4/5 up by one word and one macro
  address.

``make bank-map-corrupt`` runs the normal check first and then each kind, and
fails if a corrupted map passes or a run stops before its result line. It
prints the first failure and the error count of each run::

   swap-macros: rate 1/2 block 0: model uses g0_odd, table gives g1_odd; bank map FAILED, 8912 errors
   swap-blocks: rate 1/2 block 8: word 352 outside 396-439; bank map FAILED, 2052 errors
   shift-region: rate 4/5 region 1: word 462 outside 463-468; bank map FAILED, 38 errors
   PASS bank-map-corrupt: 3 corrupted maps fail

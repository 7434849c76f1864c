Cell area by kind and stage
===========================

Written by flow/area_table.py (make area-table) from the placed cells and their area in um2 on the
final base layout of each release:

- release 1.2, build/bmd/6_final.def of commit 6221cb6
- release 1.3, build/bmd/6_final.def of commit f9d1b03
- release 1.4, build/bmd/6_final.def of commit 3491743

A cell is counted in the stage whose netlist or DEF first holds its name. A synthesized cell is counted
at its synthesized size, and the area that a later master added over that size is given in its own row
at the stage that first changed the size, with the number of such cells in brackets. The cell area
excludes the taps, decaps, fillers and SRAM macros, which are listed below it.

========================================  =========  =========  =========  =========  =========  =========  =========  ============  ==========
Kind                                      Stage      1.2 cells    1.2 um2  1.3 cells    1.3 um2  1.4 cells    1.4 um2  change cells  change um2
========================================  =========  =========  =========  =========  =========  =========  =========  ============  ==========
registers                                 synthesis      5,057    110,166      5,057    110,166      5,057    110,166             0           0
registers, scan swap and resizing         floorplan    [5,057]     31,531    [5,057]     31,963    [5,057]     31,618           [0]         +86
clock gates                               synthesis        155      3,103        155      3,103        155      3,103             0           0
clock gates                               cts               45      1,010         45      1,010         45      1,010             0           0
clock gates, resized                      cts            [155]        388      [155]        388      [155]        388           [0]           0
synthesis logic                           synthesis     18,448    121,717     17,582    115,088     18,567    121,807          +119         +90
logic resized by the repairs              place          [551]      1,338      [571]      1,538      [542]      1,454          [-9]        +116
logic resized by the repairs              cts            [186]        459    [1,452]      4,751      [353]      1,230        [+167]        +771
logic resized by the repairs              route           [52]        125      [104]        245      [116]        325         [+64]        +200
logic resized by the repairs              closure          [0]          0        [0]          0        [1]          3          [+1]          +3
logic rebuilt by the repairs              cts              818      4,885      2,450     15,918      1,395      8,094          +577      +3,209
synthesis buffers and inverters           synthesis      1,836      7,257      1,730      6,812      1,820      7,169           -16         -88
synthesis buffers and inverters, resized  place          [135]         90      [108]        310      [118]        159         [-17]         +69
synthesis buffers and inverters, resized  cts             [35]         74      [189]        773       [33]         60          [-2]         -14
synthesis buffers and inverters, resized  route            [8]         14        [6]         10       [16]         61          [+8]         +48
hold delay cells                          place             18        180         48        479         18        180             0           0
hold delay cells                          cts               11         44      4,250     33,786         26        130           +15         +86
hold delay cells                          route             46        174         57        225         59        269           +13         +95
hold delay cells                          closure            0          0          0          0        608      3,083          +608      +3,083
repair buffers and inverters              place          2,546     13,409      4,585     28,688      2,530     13,275           -16        -134
repair buffers and inverters              cts              501      2,660      4,396     24,765        899      4,693          +398      +2,033
repair buffers and inverters              route             40        195        170        966        346      1,948          +306      +1,753
repair buffers and inverters              closure            0          0          0          0         11         56           +11         +56
port buffers                              place            126        479        100        478        126        487             0          +8
SRAM pin buffers                          place            286      1,431        286      1,431        286      1,431             0           0
clock tree                                cts            1,178     15,864      1,233     15,992      1,002     17,584          -176      +1,720
reset tree                                place             28        508         28        508         28        508             0           0
spares                                    place            582      5,199        582      5,199        582      5,199             0           0
tie cells                                 synthesis         16         60         16         60         16         60             0           0
tie cells                                 floorplan         12         45         12         45         12         45             0           0
antenna diodes and buffers                route            224      1,460        128        593        178      1,374           -46         -86
antenna diodes and buffers                closure            0          0          0          0          2          5            +2          +5
----------------------------------------  ---------  ---------  ---------  ---------  ---------  ---------  ---------  ------------  ----------
cell area                                               31,973    323,864     42,910    405,289     33,768    336,974        +1,795     +13,110
taps                                                     8,377     10,481      8,377     10,481      8,377     10,481             0           0
decaps                                                  27,543    278,612     20,487    195,381     26,548    265,241          -995     -13,372
fillers                                                 11,761     19,694     12,763     21,501     11,845     19,955           +84        +262
SRAM macros                                                  6  1,707,231          6  1,707,231          6  1,707,231             0           0
========================================  =========  =========  =========  =========  =========  =========  =========  ============  ==========

By stage
--------

The cells that each stage inserted, and their area with the area that the stage added by resizing.

=========  =========  =======  =========  =======  =========  =======  ============  ==========
Stage      1.2 cells  1.2 um2  1.3 cells  1.3 um2  1.4 cells  1.4 um2  change cells  change um2
=========  =========  =======  =========  =======  =========  =======  ============  ==========
synthesis     25,512  242,302     24,540  235,228     25,615  242,305          +103          +3
floorplan         12   31,577         12   32,008         12   31,663             0         +86
place          3,586   22,634      5,629   38,631      3,570   22,693           -16         +59
cts            2,553   25,383     12,374   97,382      3,367   33,189          +814      +7,806
route            310    1,968        355    2,039        583    3,978          +273      +2,009
closure            0        0          0        0        621    3,147          +621      +3,147
---------  ---------  -------  ---------  -------  ---------  -------  ------------  ----------
cell area     31,973  323,864     42,910  405,289     33,768  336,974        +1,795     +13,110
=========  =========  =======  =========  =======  =========  =======  ============  ==========

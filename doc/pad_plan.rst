Pad plan
========

The die is 2930 um square and holds 79 pads: 65 signal pads, a core supply pair (VDD, VSS) on every side and
an I/O supply pair (IOVDD, IOVSS) on the north, east and south sides. Each pad cell has a 70 um bond pad on
its outer edge, and the bond pad centres are given in um from the lower-left corner of the die. The ring pins
of every pad cell join VDD, VSS, IOVDD and IOVSS, so the ring is one supply domain, and the signal pads are
driven from the I/O supply.

This file is generated from the final database by ``make pad-plan`` (flow/pad_plan.tcl). The script stops
without writing it when a signal pad is on a side other than the floorplan's or a supply pair is missing.

Pads
----

Pads are counted from the west corner on the north and south sides and from the south corner on the east and
west sides. The pin column numbers the signal pads clockwise from the north-west corner.

=====  =====  ======  ======  ======================  =============  =========  ======  ===
side   order  x (um)  y (um)  pad cell                signal         direction  domain  pin
=====  =====  ======  ======  ======================  =============  =========  ======  ===
north  1      404.0   2825.0  sg13g2_IOPadOut16mA     phy_lps        out        I/O     1
north  2      528.0   2825.0  sg13g2_IOPadIn          phy_linkon     in         I/O     2
north  3      652.0   2825.0  sg13g2_IOPadIOVdd       IOVDD          power      I/O
north  4      776.0   2825.0  sg13g2_IOPadInOut16mA   phy_d[7]       inout      I/O     3
north  5      900.0   2825.0  sg13g2_IOPadInOut16mA   phy_d[6]       inout      I/O     4
north  6      1024.0  2825.0  sg13g2_IOPadInOut16mA   phy_d[5]       inout      I/O     5
north  7      1148.0  2825.0  sg13g2_IOPadInOut16mA   phy_d[4]       inout      I/O     6
north  8      1272.0  2825.0  sg13g2_IOPadVdd         VDD            power      core
north  9      1396.0  2825.0  sg13g2_IOPadIn          phy_sysclk     in         I/O     7
north  10     1520.0  2825.0  sg13g2_IOPadVss         VSS            ground     core
north  11     1644.0  2825.0  sg13g2_IOPadInOut16mA   phy_d[3]       inout      I/O     8
north  12     1768.0  2825.0  sg13g2_IOPadInOut16mA   phy_d[2]       inout      I/O     9
north  13     1892.0  2825.0  sg13g2_IOPadInOut16mA   phy_d[1]       inout      I/O     10
north  14     2016.0  2825.0  sg13g2_IOPadInOut16mA   phy_d[0]       inout      I/O     11
north  15     2140.0  2825.0  sg13g2_IOPadInOut16mA   phy_ctl[1]     inout      I/O     12
north  16     2264.0  2825.0  sg13g2_IOPadInOut16mA   phy_ctl[0]     inout      I/O     13
north  17     2388.0  2825.0  sg13g2_IOPadOut16mA     phy_lreq       out        I/O     14
north  18     2512.0  2825.0  sg13g2_IOPadIOVss       IOVSS          ground     I/O
east   1      2825.0  392.0   sg13g2_IOPadIOVss       IOVSS          ground     I/O
east   2      2825.0  504.0   sg13g2_IOPadOut16mA     spi_irq_n      out        I/O     30
east   3      2825.0  616.0   sg13g2_IOPadTriOut16mA  spi_miso       tri-state  I/O     29
east   4      2825.0  728.0   sg13g2_IOPadIn          spi_mosi       in         I/O     28
east   5      2825.0  840.0   sg13g2_IOPadIn          spi_cs_n       in         I/O     27
east   6      2825.0  952.0   sg13g2_IOPadIn          spi_sck        in         I/O     26
east   7      2825.0  1064.0  sg13g2_IOPadOut16mA     sin0_ready     out        I/O     25
east   8      2825.0  1176.0  sg13g2_IOPadIn          sin0_start     in         I/O     24
east   9      2825.0  1288.0  sg13g2_IOPadIn          sin0_valid     in         I/O     23
east   10     2825.0  1400.0  sg13g2_IOPadVdd         VDD            power      core
east   11     2825.0  1512.0  sg13g2_IOPadVss         VSS            ground     core
east   12     2825.0  1624.0  sg13g2_IOPadIn          sin0_data[0]   in         I/O     22
east   13     2825.0  1736.0  sg13g2_IOPadIn          sin0_data[1]   in         I/O     21
east   14     2825.0  1848.0  sg13g2_IOPadIn          sin0_data[2]   in         I/O     20
east   15     2825.0  1960.0  sg13g2_IOPadIn          sin0_data[3]   in         I/O     19
east   16     2825.0  2072.0  sg13g2_IOPadIn          sin0_data[4]   in         I/O     18
east   17     2825.0  2184.0  sg13g2_IOPadIn          sin0_data[5]   in         I/O     17
east   18     2825.0  2296.0  sg13g2_IOPadIn          sin0_data[6]   in         I/O     16
east   19     2825.0  2408.0  sg13g2_IOPadIn          sin0_data[7]   in         I/O     15
east   20     2825.0  2520.0  sg13g2_IOPadIOVdd       IOVDD          power      I/O
south  1      374.0   105.0   sg13g2_IOPadIOVdd       IOVDD          power      I/O
south  2      468.0   105.0   sg13g2_IOPadOut16mA     sout1_start    out        I/O     50
south  3      562.0   105.0   sg13g2_IOPadOut16mA     sout1_valid    out        I/O     49
south  4      656.0   105.0   sg13g2_IOPadOut16mA     sout1_data[7]  out        I/O     48
south  5      750.0   105.0   sg13g2_IOPadOut16mA     sout1_data[6]  out        I/O     47
south  6      844.0   105.0   sg13g2_IOPadOut16mA     sout1_data[5]  out        I/O     46
south  7      938.0   105.0   sg13g2_IOPadOut16mA     sout1_data[4]  out        I/O     45
south  8      1032.0  105.0   sg13g2_IOPadOut16mA     sout1_data[3]  out        I/O     44
south  9      1126.0  105.0   sg13g2_IOPadOut16mA     sout1_data[2]  out        I/O     43
south  10     1220.0  105.0   sg13g2_IOPadOut16mA     sout1_data[1]  out        I/O     42
south  11     1314.0  105.0   sg13g2_IOPadOut16mA     sout1_data[0]  out        I/O     41
south  12     1408.0  105.0   sg13g2_IOPadVdd         VDD            power      core
south  13     1502.0  105.0   sg13g2_IOPadVss         VSS            ground     core
south  14     1596.0  105.0   sg13g2_IOPadOut16mA     sout0_data[0]  out        I/O     40
south  15     1690.0  105.0   sg13g2_IOPadOut16mA     sout0_data[1]  out        I/O     39
south  16     1784.0  105.0   sg13g2_IOPadOut16mA     sout0_data[2]  out        I/O     38
south  17     1878.0  105.0   sg13g2_IOPadOut16mA     sout0_data[3]  out        I/O     37
south  18     1972.0  105.0   sg13g2_IOPadOut16mA     sout0_data[4]  out        I/O     36
south  19     2066.0  105.0   sg13g2_IOPadOut16mA     sout0_data[5]  out        I/O     35
south  20     2160.0  105.0   sg13g2_IOPadOut16mA     sout0_data[6]  out        I/O     34
south  21     2254.0  105.0   sg13g2_IOPadOut16mA     sout0_data[7]  out        I/O     33
south  22     2348.0  105.0   sg13g2_IOPadOut16mA     sout0_valid    out        I/O     32
south  23     2442.0  105.0   sg13g2_IOPadOut16mA     sout0_start    out        I/O     31
south  24     2536.0  105.0   sg13g2_IOPadIOVss       IOVSS          ground     I/O
west   1      105.0   411.0   sg13g2_IOPadIn          scan_en        in         I/O     51
west   2      105.0   542.0   sg13g2_IOPadIn          test_mode      in         I/O     52
west   3      105.0   673.0   sg13g2_IOPadIn          sin1_data[0]   in         I/O     53
west   4      105.0   804.0   sg13g2_IOPadIn          sin1_data[1]   in         I/O     54
west   5      105.0   935.0   sg13g2_IOPadIn          sin1_data[2]   in         I/O     55
west   6      105.0   1066.0  sg13g2_IOPadIn          sin1_data[3]   in         I/O     56
west   7      105.0   1197.0  sg13g2_IOPadIn          rst_n          in         I/O     57
west   8      105.0   1328.0  sg13g2_IOPadVdd         VDD            power      core
west   9      105.0   1459.0  sg13g2_IOPadIn          core_clk       in         I/O     58
west   10     105.0   1590.0  sg13g2_IOPadVss         VSS            ground     core
west   11     105.0   1721.0  sg13g2_IOPadIn          sin1_data[4]   in         I/O     59
west   12     105.0   1852.0  sg13g2_IOPadIn          sin1_data[5]   in         I/O     60
west   13     105.0   1983.0  sg13g2_IOPadIn          sin1_data[6]   in         I/O     61
west   14     105.0   2114.0  sg13g2_IOPadIn          sin1_data[7]   in         I/O     62
west   15     105.0   2245.0  sg13g2_IOPadIn          sin1_valid     in         I/O     63
west   16     105.0   2376.0  sg13g2_IOPadIn          sin1_start     in         I/O     64
west   17     105.0   2507.0  sg13g2_IOPadOut16mA     sin1_ready     out        I/O     65
=====  =====  ======  ======  ======================  =============  =========  ======  ===

Pin order
---------

The signal pins in clockwise order, from the north-west corner.

.. list-table::
   :header-rows: 1

   * - side
     - pins
   * - north
     - ``phy_lps``, ``phy_linkon``, ``phy_d[7]``, ``phy_d[6]``, ``phy_d[5]``, ``phy_d[4]``, ``phy_sysclk``,
       ``phy_d[3]``, ``phy_d[2]``, ``phy_d[1]``, ``phy_d[0]``, ``phy_ctl[1]``, ``phy_ctl[0]``, ``phy_lreq``
   * - east
     - ``sin0_data[7]``, ``sin0_data[6]``, ``sin0_data[5]``, ``sin0_data[4]``, ``sin0_data[3]``,
       ``sin0_data[2]``, ``sin0_data[1]``, ``sin0_data[0]``, ``sin0_valid``, ``sin0_start``, ``sin0_ready``,
       ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``spi_irq_n``
   * - south
     - ``sout0_start``, ``sout0_valid``, ``sout0_data[7]``, ``sout0_data[6]``, ``sout0_data[5]``,
       ``sout0_data[4]``, ``sout0_data[3]``, ``sout0_data[2]``, ``sout0_data[1]``, ``sout0_data[0]``,
       ``sout1_data[0]``, ``sout1_data[1]``, ``sout1_data[2]``, ``sout1_data[3]``, ``sout1_data[4]``,
       ``sout1_data[5]``, ``sout1_data[6]``, ``sout1_data[7]``, ``sout1_valid``, ``sout1_start``
   * - west
     - ``scan_en``, ``test_mode``, ``sin1_data[0]``, ``sin1_data[1]``, ``sin1_data[2]``, ``sin1_data[3]``,
       ``rst_n``, ``core_clk``, ``sin1_data[4]``, ``sin1_data[5]``, ``sin1_data[6]``, ``sin1_data[7]``,
       ``sin1_valid``, ``sin1_start``, ``sin1_ready``

# Supply points of the layout, written by scripts/power_sources.py (make power-sources) from its
# TopMetal1 straps; do not edit
# The chip's straps cross the block's at a 150 um pitch, one for each full pitch of its height,
# centred on it (7 rows).
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 80.4, 98.1], ["TopMetal1", 156, 98.1], ["TopMetal1", 231.6, 98.1], ["TopMetal1", 307.2, 98.1], ["TopMetal1", 382.8, 98.1], ["TopMetal1", 458.4, 98.1], ["TopMetal1", 534, 98.1], ["TopMetal1", 609.6, 98.1], ["TopMetal1", 685.2, 98.1], ["TopMetal1", 760.8, 98.1], ["TopMetal1", 836.4, 98.1], ["TopMetal1", 912, 98.1], ["TopMetal1", 987.6, 98.1], ["TopMetal1", 1063.2, 98.1], ["TopMetal1", 1138.8, 98.1], ["TopMetal1", 1214.4, 98.1], ["TopMetal1", 1290, 98.1], ["TopMetal1", 1365.6, 98.1], ["TopMetal1", 1441.2, 98.1], ["TopMetal1", 1516.8, 98.1], ["TopMetal1", 1592.4, 98.1],
    ["TopMetal1", 80.4, 248.1], ["TopMetal1", 156, 248.1], ["TopMetal1", 231.6, 248.1], ["TopMetal1", 307.2, 248.1], ["TopMetal1", 382.8, 248.1], ["TopMetal1", 458.4, 248.1], ["TopMetal1", 534, 248.1], ["TopMetal1", 609.6, 248.1], ["TopMetal1", 685.2, 248.1], ["TopMetal1", 760.8, 248.1], ["TopMetal1", 836.4, 248.1], ["TopMetal1", 912, 248.1], ["TopMetal1", 987.6, 248.1], ["TopMetal1", 1063.2, 248.1], ["TopMetal1", 1138.8, 248.1], ["TopMetal1", 1214.4, 248.1], ["TopMetal1", 1290, 248.1], ["TopMetal1", 1365.6, 248.1], ["TopMetal1", 1441.2, 248.1], ["TopMetal1", 1516.8, 248.1], ["TopMetal1", 1592.4, 248.1],
    ["TopMetal1", 80.4, 398.1], ["TopMetal1", 156, 398.1], ["TopMetal1", 231.6, 398.1], ["TopMetal1", 307.2, 398.1], ["TopMetal1", 382.8, 398.1], ["TopMetal1", 458.4, 398.1], ["TopMetal1", 534, 398.1], ["TopMetal1", 609.6, 398.1], ["TopMetal1", 685.2, 398.1], ["TopMetal1", 760.8, 398.1], ["TopMetal1", 836.4, 398.1], ["TopMetal1", 912, 398.1], ["TopMetal1", 987.6, 398.1], ["TopMetal1", 1063.2, 398.1], ["TopMetal1", 1138.8, 398.1], ["TopMetal1", 1214.4, 398.1], ["TopMetal1", 1290, 398.1], ["TopMetal1", 1365.6, 398.1], ["TopMetal1", 1441.2, 398.1], ["TopMetal1", 1516.8, 398.1], ["TopMetal1", 1592.4, 398.1],
    ["TopMetal1", 80.4, 548.1], ["TopMetal1", 156, 548.1], ["TopMetal1", 231.6, 548.1], ["TopMetal1", 307.2, 548.1], ["TopMetal1", 382.8, 548.1], ["TopMetal1", 458.4, 548.1], ["TopMetal1", 534, 548.1], ["TopMetal1", 609.6, 548.1], ["TopMetal1", 685.2, 548.1], ["TopMetal1", 760.8, 548.1], ["TopMetal1", 836.4, 548.1], ["TopMetal1", 912, 548.1], ["TopMetal1", 987.6, 548.1], ["TopMetal1", 1063.2, 548.1], ["TopMetal1", 1138.8, 548.1], ["TopMetal1", 1214.4, 548.1], ["TopMetal1", 1290, 548.1], ["TopMetal1", 1365.6, 548.1], ["TopMetal1", 1441.2, 548.1], ["TopMetal1", 1516.8, 548.1], ["TopMetal1", 1592.4, 548.1],
    ["TopMetal1", 80.4, 698.1], ["TopMetal1", 156, 698.1], ["TopMetal1", 231.6, 698.1], ["TopMetal1", 307.2, 698.1], ["TopMetal1", 382.8, 698.1], ["TopMetal1", 458.4, 698.1], ["TopMetal1", 534, 698.1], ["TopMetal1", 609.6, 698.1], ["TopMetal1", 685.2, 698.1], ["TopMetal1", 760.8, 698.1], ["TopMetal1", 836.4, 698.1], ["TopMetal1", 912, 698.1], ["TopMetal1", 987.6, 698.1], ["TopMetal1", 1063.2, 698.1], ["TopMetal1", 1138.8, 698.1], ["TopMetal1", 1214.4, 698.1], ["TopMetal1", 1290, 698.1], ["TopMetal1", 1365.6, 698.1], ["TopMetal1", 1441.2, 698.1], ["TopMetal1", 1516.8, 698.1], ["TopMetal1", 1592.4, 698.1],
    ["TopMetal1", 80.4, 848.1], ["TopMetal1", 156, 848.1], ["TopMetal1", 231.6, 848.1], ["TopMetal1", 307.2, 848.1], ["TopMetal1", 382.8, 848.1], ["TopMetal1", 458.4, 848.1], ["TopMetal1", 534, 848.1], ["TopMetal1", 609.6, 848.1], ["TopMetal1", 685.2, 848.1], ["TopMetal1", 760.8, 848.1], ["TopMetal1", 836.4, 848.1], ["TopMetal1", 912, 848.1], ["TopMetal1", 987.6, 848.1], ["TopMetal1", 1063.2, 848.1], ["TopMetal1", 1138.8, 848.1], ["TopMetal1", 1214.4, 848.1], ["TopMetal1", 1290, 848.1], ["TopMetal1", 1365.6, 848.1], ["TopMetal1", 1441.2, 848.1], ["TopMetal1", 1516.8, 848.1], ["TopMetal1", 1592.4, 848.1],
    ["TopMetal1", 80.4, 998.1], ["TopMetal1", 156, 998.1], ["TopMetal1", 231.6, 998.1], ["TopMetal1", 307.2, 998.1], ["TopMetal1", 382.8, 998.1], ["TopMetal1", 458.4, 998.1], ["TopMetal1", 534, 998.1], ["TopMetal1", 609.6, 998.1], ["TopMetal1", 685.2, 998.1], ["TopMetal1", 760.8, 998.1], ["TopMetal1", 836.4, 998.1], ["TopMetal1", 912, 998.1], ["TopMetal1", 987.6, 998.1], ["TopMetal1", 1063.2, 998.1], ["TopMetal1", 1138.8, 998.1], ["TopMetal1", 1214.4, 998.1], ["TopMetal1", 1290, 998.1], ["TopMetal1", 1365.6, 998.1], ["TopMetal1", 1441.2, 998.1], ["TopMetal1", 1516.8, 998.1], ["TopMetal1", 1592.4, 998.1],
]
sources.VSS = [
    ["TopMetal1", 42.6, 98.1], ["TopMetal1", 118.2, 98.1], ["TopMetal1", 193.8, 98.1], ["TopMetal1", 269.4, 98.1], ["TopMetal1", 345, 98.1], ["TopMetal1", 420.6, 98.1], ["TopMetal1", 496.2, 98.1], ["TopMetal1", 571.8, 98.1], ["TopMetal1", 647.4, 98.1], ["TopMetal1", 723, 98.1], ["TopMetal1", 798.6, 98.1], ["TopMetal1", 874.2, 98.1], ["TopMetal1", 949.8, 98.1], ["TopMetal1", 1025.4, 98.1], ["TopMetal1", 1101, 98.1], ["TopMetal1", 1176.6, 98.1], ["TopMetal1", 1252.2, 98.1], ["TopMetal1", 1327.8, 98.1], ["TopMetal1", 1403.4, 98.1], ["TopMetal1", 1479, 98.1], ["TopMetal1", 1554.6, 98.1], ["TopMetal1", 1630.2, 98.1],
    ["TopMetal1", 42.6, 248.1], ["TopMetal1", 118.2, 248.1], ["TopMetal1", 193.8, 248.1], ["TopMetal1", 269.4, 248.1], ["TopMetal1", 345, 248.1], ["TopMetal1", 420.6, 248.1], ["TopMetal1", 496.2, 248.1], ["TopMetal1", 571.8, 248.1], ["TopMetal1", 647.4, 248.1], ["TopMetal1", 723, 248.1], ["TopMetal1", 798.6, 248.1], ["TopMetal1", 874.2, 248.1], ["TopMetal1", 949.8, 248.1], ["TopMetal1", 1025.4, 248.1], ["TopMetal1", 1101, 248.1], ["TopMetal1", 1176.6, 248.1], ["TopMetal1", 1252.2, 248.1], ["TopMetal1", 1327.8, 248.1], ["TopMetal1", 1403.4, 248.1], ["TopMetal1", 1479, 248.1], ["TopMetal1", 1554.6, 248.1], ["TopMetal1", 1630.2, 248.1],
    ["TopMetal1", 42.6, 398.1], ["TopMetal1", 118.2, 398.1], ["TopMetal1", 193.8, 398.1], ["TopMetal1", 269.4, 398.1], ["TopMetal1", 345, 398.1], ["TopMetal1", 420.6, 398.1], ["TopMetal1", 496.2, 398.1], ["TopMetal1", 571.8, 398.1], ["TopMetal1", 647.4, 398.1], ["TopMetal1", 723, 398.1], ["TopMetal1", 798.6, 398.1], ["TopMetal1", 874.2, 398.1], ["TopMetal1", 949.8, 398.1], ["TopMetal1", 1025.4, 398.1], ["TopMetal1", 1101, 398.1], ["TopMetal1", 1176.6, 398.1], ["TopMetal1", 1252.2, 398.1], ["TopMetal1", 1327.8, 398.1], ["TopMetal1", 1403.4, 398.1], ["TopMetal1", 1479, 398.1], ["TopMetal1", 1554.6, 398.1], ["TopMetal1", 1630.2, 398.1],
    ["TopMetal1", 42.6, 548.1], ["TopMetal1", 118.2, 548.1], ["TopMetal1", 193.8, 548.1], ["TopMetal1", 269.4, 548.1], ["TopMetal1", 345, 548.1], ["TopMetal1", 420.6, 548.1], ["TopMetal1", 496.2, 548.1], ["TopMetal1", 571.8, 548.1], ["TopMetal1", 647.4, 548.1], ["TopMetal1", 723, 548.1], ["TopMetal1", 798.6, 548.1], ["TopMetal1", 874.2, 548.1], ["TopMetal1", 949.8, 548.1], ["TopMetal1", 1025.4, 548.1], ["TopMetal1", 1101, 548.1], ["TopMetal1", 1176.6, 548.1], ["TopMetal1", 1252.2, 548.1], ["TopMetal1", 1327.8, 548.1], ["TopMetal1", 1403.4, 548.1], ["TopMetal1", 1479, 548.1], ["TopMetal1", 1554.6, 548.1], ["TopMetal1", 1630.2, 548.1],
    ["TopMetal1", 42.6, 698.1], ["TopMetal1", 118.2, 698.1], ["TopMetal1", 193.8, 698.1], ["TopMetal1", 269.4, 698.1], ["TopMetal1", 345, 698.1], ["TopMetal1", 420.6, 698.1], ["TopMetal1", 496.2, 698.1], ["TopMetal1", 571.8, 698.1], ["TopMetal1", 647.4, 698.1], ["TopMetal1", 723, 698.1], ["TopMetal1", 798.6, 698.1], ["TopMetal1", 874.2, 698.1], ["TopMetal1", 949.8, 698.1], ["TopMetal1", 1025.4, 698.1], ["TopMetal1", 1101, 698.1], ["TopMetal1", 1176.6, 698.1], ["TopMetal1", 1252.2, 698.1], ["TopMetal1", 1327.8, 698.1], ["TopMetal1", 1403.4, 698.1], ["TopMetal1", 1479, 698.1], ["TopMetal1", 1554.6, 698.1], ["TopMetal1", 1630.2, 698.1],
    ["TopMetal1", 42.6, 848.1], ["TopMetal1", 118.2, 848.1], ["TopMetal1", 193.8, 848.1], ["TopMetal1", 269.4, 848.1], ["TopMetal1", 345, 848.1], ["TopMetal1", 420.6, 848.1], ["TopMetal1", 496.2, 848.1], ["TopMetal1", 571.8, 848.1], ["TopMetal1", 647.4, 848.1], ["TopMetal1", 723, 848.1], ["TopMetal1", 798.6, 848.1], ["TopMetal1", 874.2, 848.1], ["TopMetal1", 949.8, 848.1], ["TopMetal1", 1025.4, 848.1], ["TopMetal1", 1101, 848.1], ["TopMetal1", 1176.6, 848.1], ["TopMetal1", 1252.2, 848.1], ["TopMetal1", 1327.8, 848.1], ["TopMetal1", 1403.4, 848.1], ["TopMetal1", 1479, 848.1], ["TopMetal1", 1554.6, 848.1], ["TopMetal1", 1630.2, 848.1],
    ["TopMetal1", 42.6, 998.1], ["TopMetal1", 118.2, 998.1], ["TopMetal1", 193.8, 998.1], ["TopMetal1", 269.4, 998.1], ["TopMetal1", 345, 998.1], ["TopMetal1", 420.6, 998.1], ["TopMetal1", 496.2, 998.1], ["TopMetal1", 571.8, 998.1], ["TopMetal1", 647.4, 998.1], ["TopMetal1", 723, 998.1], ["TopMetal1", 798.6, 998.1], ["TopMetal1", 874.2, 998.1], ["TopMetal1", 949.8, 998.1], ["TopMetal1", 1025.4, 998.1], ["TopMetal1", 1101, 998.1], ["TopMetal1", 1176.6, 998.1], ["TopMetal1", 1252.2, 998.1], ["TopMetal1", 1327.8, 998.1], ["TopMetal1", 1403.4, 998.1], ["TopMetal1", 1479, 998.1], ["TopMetal1", 1554.6, 998.1], ["TopMetal1", 1630.2, 998.1],
]

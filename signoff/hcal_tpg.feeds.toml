# Feed points of hcal_tpg, written by scripts/feed_points.py (make feeds); do not edit
# Each end of a TopMetal2 strap at the die edge, half the strap width inside the die
[power]
sources.VDD = [
  ["TopMetal2", 2.500, 38.780],
  ["TopMetal2", 3890.780, 38.780],
  ["TopMetal2", 2.500, 88.780],
  ["TopMetal2", 3890.780, 88.780],
  ["TopMetal2", 2.500, 138.780],
  ["TopMetal2", 3890.780, 138.780],
  ["TopMetal2", 2.500, 188.780],
  ["TopMetal2", 3890.780, 188.780],
  ["TopMetal2", 2.500, 238.780],
  ["TopMetal2", 3890.780, 238.780],
  ["TopMetal2", 2.500, 288.780],
  ["TopMetal2", 3890.780, 288.780],
  ["TopMetal2", 2.500, 338.780],
  ["TopMetal2", 3890.780, 338.780],
  ["TopMetal2", 2.500, 388.780],
  ["TopMetal2", 3890.780, 388.780],
  ["TopMetal2", 2.500, 438.780],
  ["TopMetal2", 3890.780, 438.780],
  ["TopMetal2", 2.500, 488.780],
  ["TopMetal2", 3890.780, 488.780],
  ["TopMetal2", 2.500, 538.780],
  ["TopMetal2", 3890.780, 538.780],
  ["TopMetal2", 2.500, 588.780],
  ["TopMetal2", 3890.780, 588.780],
  ["TopMetal2", 2.500, 638.780],
  ["TopMetal2", 3890.780, 638.780],
  ["TopMetal2", 2.500, 688.780],
  ["TopMetal2", 3890.780, 688.780],
  ["TopMetal2", 2.500, 738.780],
  ["TopMetal2", 3890.780, 738.780],
  ["TopMetal2", 2.500, 788.780],
  ["TopMetal2", 3890.780, 788.780],
  ["TopMetal2", 2.500, 838.780],
  ["TopMetal2", 3890.780, 838.780],
  ["TopMetal2", 2.500, 888.780],
  ["TopMetal2", 3890.780, 888.780],
  ["TopMetal2", 2.500, 938.780],
  ["TopMetal2", 3890.780, 938.780],
  ["TopMetal2", 2.500, 988.780],
  ["TopMetal2", 3890.780, 988.780],
  ["TopMetal2", 2.500, 1038.780],
  ["TopMetal2", 3890.780, 1038.780],
  ["TopMetal2", 2.500, 1088.780],
  ["TopMetal2", 3890.780, 1088.780],
  ["TopMetal2", 2.500, 1138.780],
  ["TopMetal2", 3890.780, 1138.780],
  ["TopMetal2", 2.500, 1188.780],
  ["TopMetal2", 3890.780, 1188.780],
  ["TopMetal2", 2.500, 1238.780],
  ["TopMetal2", 3890.780, 1238.780],
  ["TopMetal2", 2.500, 1288.780],
  ["TopMetal2", 3890.780, 1288.780],
  ["TopMetal2", 2.500, 1338.780],
  ["TopMetal2", 3890.780, 1338.780],
  ["TopMetal2", 2.500, 1388.780],
  ["TopMetal2", 3890.780, 1388.780],
  ["TopMetal2", 2.500, 1438.780],
  ["TopMetal2", 3890.780, 1438.780],
  ["TopMetal2", 2.500, 1488.780],
  ["TopMetal2", 3890.780, 1488.780],
  ["TopMetal2", 2.500, 1538.780],
  ["TopMetal2", 3890.780, 1538.780],
  ["TopMetal2", 2.500, 1588.780],
  ["TopMetal2", 3890.780, 1588.780],
  ["TopMetal2", 2.500, 1638.780],
  ["TopMetal2", 3890.780, 1638.780],
  ["TopMetal2", 2.500, 1688.780],
  ["TopMetal2", 3890.780, 1688.780],
  ["TopMetal2", 2.500, 1738.780],
  ["TopMetal2", 3890.780, 1738.780],
  ["TopMetal2", 2.500, 1788.780],
  ["TopMetal2", 3890.780, 1788.780],
  ["TopMetal2", 2.500, 1838.780],
  ["TopMetal2", 3890.780, 1838.780],
  ["TopMetal2", 2.500, 1888.780],
  ["TopMetal2", 3890.780, 1888.780],
]
sources.VSS = [
  ["TopMetal2", 2.500, 13.780],
  ["TopMetal2", 3890.780, 13.780],
  ["TopMetal2", 2.500, 63.780],
  ["TopMetal2", 3890.780, 63.780],
  ["TopMetal2", 2.500, 113.780],
  ["TopMetal2", 3890.780, 113.780],
  ["TopMetal2", 2.500, 163.780],
  ["TopMetal2", 3890.780, 163.780],
  ["TopMetal2", 2.500, 213.780],
  ["TopMetal2", 3890.780, 213.780],
  ["TopMetal2", 2.500, 263.780],
  ["TopMetal2", 3890.780, 263.780],
  ["TopMetal2", 2.500, 313.780],
  ["TopMetal2", 3890.780, 313.780],
  ["TopMetal2", 2.500, 363.780],
  ["TopMetal2", 3890.780, 363.780],
  ["TopMetal2", 2.500, 413.780],
  ["TopMetal2", 3890.780, 413.780],
  ["TopMetal2", 2.500, 463.780],
  ["TopMetal2", 3890.780, 463.780],
  ["TopMetal2", 2.500, 513.780],
  ["TopMetal2", 3890.780, 513.780],
  ["TopMetal2", 2.500, 563.780],
  ["TopMetal2", 3890.780, 563.780],
  ["TopMetal2", 2.500, 613.780],
  ["TopMetal2", 3890.780, 613.780],
  ["TopMetal2", 2.500, 663.780],
  ["TopMetal2", 3890.780, 663.780],
  ["TopMetal2", 2.500, 713.780],
  ["TopMetal2", 3890.780, 713.780],
  ["TopMetal2", 2.500, 763.780],
  ["TopMetal2", 3890.780, 763.780],
  ["TopMetal2", 2.500, 813.780],
  ["TopMetal2", 3890.780, 813.780],
  ["TopMetal2", 2.500, 863.780],
  ["TopMetal2", 3890.780, 863.780],
  ["TopMetal2", 2.500, 913.780],
  ["TopMetal2", 3890.780, 913.780],
  ["TopMetal2", 2.500, 963.780],
  ["TopMetal2", 3890.780, 963.780],
  ["TopMetal2", 2.500, 1013.780],
  ["TopMetal2", 3890.780, 1013.780],
  ["TopMetal2", 2.500, 1063.780],
  ["TopMetal2", 3890.780, 1063.780],
  ["TopMetal2", 2.500, 1113.780],
  ["TopMetal2", 3890.780, 1113.780],
  ["TopMetal2", 2.500, 1163.780],
  ["TopMetal2", 3890.780, 1163.780],
  ["TopMetal2", 2.500, 1213.780],
  ["TopMetal2", 3890.780, 1213.780],
  ["TopMetal2", 2.500, 1263.780],
  ["TopMetal2", 3890.780, 1263.780],
  ["TopMetal2", 2.500, 1313.780],
  ["TopMetal2", 3890.780, 1313.780],
  ["TopMetal2", 2.500, 1363.780],
  ["TopMetal2", 3890.780, 1363.780],
  ["TopMetal2", 2.500, 1413.780],
  ["TopMetal2", 3890.780, 1413.780],
  ["TopMetal2", 2.500, 1463.780],
  ["TopMetal2", 3890.780, 1463.780],
  ["TopMetal2", 2.500, 1513.780],
  ["TopMetal2", 3890.780, 1513.780],
  ["TopMetal2", 2.500, 1563.780],
  ["TopMetal2", 3890.780, 1563.780],
  ["TopMetal2", 2.500, 1613.780],
  ["TopMetal2", 3890.780, 1613.780],
  ["TopMetal2", 2.500, 1663.780],
  ["TopMetal2", 3890.780, 1663.780],
  ["TopMetal2", 2.500, 1713.780],
  ["TopMetal2", 3890.780, 1713.780],
  ["TopMetal2", 2.500, 1763.780],
  ["TopMetal2", 3890.780, 1763.780],
  ["TopMetal2", 2.500, 1813.780],
  ["TopMetal2", 3890.780, 1813.780],
  ["TopMetal2", 2.500, 1863.780],
  ["TopMetal2", 3890.780, 1863.780],
  ["TopMetal2", 2.500, 1913.780],
  ["TopMetal2", 3890.780, 1913.780],
]

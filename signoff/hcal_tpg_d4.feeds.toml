# Feed points of hcal_tpg_d4, written by scripts/feed_points.py (make feeds); do not edit
# Each end of a TopMetal2 strap at the die edge, half the strap width inside the die
[power]
sources.VDD = [
  ["TopMetal2", 2.500, 38.780],
  ["TopMetal2", 4349.660, 38.780],
  ["TopMetal2", 2.500, 88.780],
  ["TopMetal2", 4349.660, 88.780],
  ["TopMetal2", 2.500, 138.780],
  ["TopMetal2", 4349.660, 138.780],
  ["TopMetal2", 2.500, 188.780],
  ["TopMetal2", 4349.660, 188.780],
  ["TopMetal2", 2.500, 238.780],
  ["TopMetal2", 4349.660, 238.780],
  ["TopMetal2", 2.500, 288.780],
  ["TopMetal2", 4349.660, 288.780],
  ["TopMetal2", 2.500, 338.780],
  ["TopMetal2", 4349.660, 338.780],
  ["TopMetal2", 2.500, 388.780],
  ["TopMetal2", 4349.660, 388.780],
  ["TopMetal2", 2.500, 438.780],
  ["TopMetal2", 4349.660, 438.780],
  ["TopMetal2", 2.500, 488.780],
  ["TopMetal2", 4349.660, 488.780],
  ["TopMetal2", 2.500, 538.780],
  ["TopMetal2", 4349.660, 538.780],
  ["TopMetal2", 2.500, 588.780],
  ["TopMetal2", 4349.660, 588.780],
  ["TopMetal2", 2.500, 638.780],
  ["TopMetal2", 4349.660, 638.780],
  ["TopMetal2", 2.500, 688.780],
  ["TopMetal2", 4349.660, 688.780],
  ["TopMetal2", 2.500, 738.780],
  ["TopMetal2", 4349.660, 738.780],
  ["TopMetal2", 2.500, 788.780],
  ["TopMetal2", 4349.660, 788.780],
  ["TopMetal2", 2.500, 838.780],
  ["TopMetal2", 4349.660, 838.780],
  ["TopMetal2", 2.500, 888.780],
  ["TopMetal2", 4349.660, 888.780],
  ["TopMetal2", 2.500, 938.780],
  ["TopMetal2", 4349.660, 938.780],
  ["TopMetal2", 2.500, 988.780],
  ["TopMetal2", 4349.660, 988.780],
  ["TopMetal2", 2.500, 1038.780],
  ["TopMetal2", 4349.660, 1038.780],
  ["TopMetal2", 2.500, 1088.780],
  ["TopMetal2", 4349.660, 1088.780],
  ["TopMetal2", 2.500, 1138.780],
  ["TopMetal2", 4349.660, 1138.780],
  ["TopMetal2", 2.500, 1188.780],
  ["TopMetal2", 4349.660, 1188.780],
  ["TopMetal2", 2.500, 1238.780],
  ["TopMetal2", 4349.660, 1238.780],
  ["TopMetal2", 2.500, 1288.780],
  ["TopMetal2", 4349.660, 1288.780],
  ["TopMetal2", 2.500, 1338.780],
  ["TopMetal2", 4349.660, 1338.780],
  ["TopMetal2", 2.500, 1388.780],
  ["TopMetal2", 4349.660, 1388.780],
  ["TopMetal2", 2.500, 1438.780],
  ["TopMetal2", 4349.660, 1438.780],
  ["TopMetal2", 2.500, 1488.780],
  ["TopMetal2", 4349.660, 1488.780],
  ["TopMetal2", 2.500, 1538.780],
  ["TopMetal2", 4349.660, 1538.780],
  ["TopMetal2", 2.500, 1588.780],
  ["TopMetal2", 4349.660, 1588.780],
  ["TopMetal2", 2.500, 1638.780],
  ["TopMetal2", 4349.660, 1638.780],
  ["TopMetal2", 2.500, 1688.780],
  ["TopMetal2", 4349.660, 1688.780],
  ["TopMetal2", 2.500, 1738.780],
  ["TopMetal2", 4349.660, 1738.780],
  ["TopMetal2", 2.500, 1788.780],
  ["TopMetal2", 4349.660, 1788.780],
  ["TopMetal2", 2.500, 1838.780],
  ["TopMetal2", 4349.660, 1838.780],
  ["TopMetal2", 2.500, 1888.780],
  ["TopMetal2", 4349.660, 1888.780],
  ["TopMetal2", 2.500, 1938.780],
  ["TopMetal2", 4349.660, 1938.780],
  ["TopMetal2", 2.500, 1988.780],
  ["TopMetal2", 4349.660, 1988.780],
  ["TopMetal2", 2.500, 2038.780],
  ["TopMetal2", 4349.660, 2038.780],
  ["TopMetal2", 2.500, 2088.780],
  ["TopMetal2", 4349.660, 2088.780],
  ["TopMetal2", 2.500, 2138.780],
  ["TopMetal2", 4349.660, 2138.780],
]
sources.VSS = [
  ["TopMetal2", 2.500, 13.780],
  ["TopMetal2", 4349.660, 13.780],
  ["TopMetal2", 2.500, 63.780],
  ["TopMetal2", 4349.660, 63.780],
  ["TopMetal2", 2.500, 113.780],
  ["TopMetal2", 4349.660, 113.780],
  ["TopMetal2", 2.500, 163.780],
  ["TopMetal2", 4349.660, 163.780],
  ["TopMetal2", 2.500, 213.780],
  ["TopMetal2", 4349.660, 213.780],
  ["TopMetal2", 2.500, 263.780],
  ["TopMetal2", 4349.660, 263.780],
  ["TopMetal2", 2.500, 313.780],
  ["TopMetal2", 4349.660, 313.780],
  ["TopMetal2", 2.500, 363.780],
  ["TopMetal2", 4349.660, 363.780],
  ["TopMetal2", 2.500, 413.780],
  ["TopMetal2", 4349.660, 413.780],
  ["TopMetal2", 2.500, 463.780],
  ["TopMetal2", 4349.660, 463.780],
  ["TopMetal2", 2.500, 513.780],
  ["TopMetal2", 4349.660, 513.780],
  ["TopMetal2", 2.500, 563.780],
  ["TopMetal2", 4349.660, 563.780],
  ["TopMetal2", 2.500, 613.780],
  ["TopMetal2", 4349.660, 613.780],
  ["TopMetal2", 2.500, 663.780],
  ["TopMetal2", 4349.660, 663.780],
  ["TopMetal2", 2.500, 713.780],
  ["TopMetal2", 4349.660, 713.780],
  ["TopMetal2", 2.500, 763.780],
  ["TopMetal2", 4349.660, 763.780],
  ["TopMetal2", 2.500, 813.780],
  ["TopMetal2", 4349.660, 813.780],
  ["TopMetal2", 2.500, 863.780],
  ["TopMetal2", 4349.660, 863.780],
  ["TopMetal2", 2.500, 913.780],
  ["TopMetal2", 4349.660, 913.780],
  ["TopMetal2", 2.500, 963.780],
  ["TopMetal2", 4349.660, 963.780],
  ["TopMetal2", 2.500, 1013.780],
  ["TopMetal2", 4349.660, 1013.780],
  ["TopMetal2", 2.500, 1063.780],
  ["TopMetal2", 4349.660, 1063.780],
  ["TopMetal2", 2.500, 1113.780],
  ["TopMetal2", 4349.660, 1113.780],
  ["TopMetal2", 2.500, 1163.780],
  ["TopMetal2", 4349.660, 1163.780],
  ["TopMetal2", 2.500, 1213.780],
  ["TopMetal2", 4349.660, 1213.780],
  ["TopMetal2", 2.500, 1263.780],
  ["TopMetal2", 4349.660, 1263.780],
  ["TopMetal2", 2.500, 1313.780],
  ["TopMetal2", 4349.660, 1313.780],
  ["TopMetal2", 2.500, 1363.780],
  ["TopMetal2", 4349.660, 1363.780],
  ["TopMetal2", 2.500, 1413.780],
  ["TopMetal2", 4349.660, 1413.780],
  ["TopMetal2", 2.500, 1463.780],
  ["TopMetal2", 4349.660, 1463.780],
  ["TopMetal2", 2.500, 1513.780],
  ["TopMetal2", 4349.660, 1513.780],
  ["TopMetal2", 2.500, 1563.780],
  ["TopMetal2", 4349.660, 1563.780],
  ["TopMetal2", 2.500, 1613.780],
  ["TopMetal2", 4349.660, 1613.780],
  ["TopMetal2", 2.500, 1663.780],
  ["TopMetal2", 4349.660, 1663.780],
  ["TopMetal2", 2.500, 1713.780],
  ["TopMetal2", 4349.660, 1713.780],
  ["TopMetal2", 2.500, 1763.780],
  ["TopMetal2", 4349.660, 1763.780],
  ["TopMetal2", 2.500, 1813.780],
  ["TopMetal2", 4349.660, 1813.780],
  ["TopMetal2", 2.500, 1863.780],
  ["TopMetal2", 4349.660, 1863.780],
  ["TopMetal2", 2.500, 1913.780],
  ["TopMetal2", 4349.660, 1913.780],
  ["TopMetal2", 2.500, 1963.780],
  ["TopMetal2", 4349.660, 1963.780],
  ["TopMetal2", 2.500, 2013.780],
  ["TopMetal2", 4349.660, 2013.780],
  ["TopMetal2", 2.500, 2063.780],
  ["TopMetal2", 4349.660, 2063.780],
  ["TopMetal2", 2.500, 2113.780],
  ["TopMetal2", 4349.660, 2113.780],
]

# ----------------------------------------------------------------------------
# dfp4.supplies.toml : supply feed points, written by scripts/power_sources.py
# ----------------------------------------------------------------------------

[power]
sources.VDD = [
    ["met5",    0.800,   38.080], ["met5", 2970.340,   38.080],
    ["met5",    0.800,   65.280], ["met5", 2970.340,   65.280],
    ["met5",    0.800,   92.480], ["met5", 2970.340,   92.480],
    ["met5",    0.800,  119.680], ["met5", 2970.340,  119.680],
    ["met5",    0.800,  146.880], ["met5", 2970.340,  146.880],
    ["met5",    0.800,  174.080], ["met5", 2970.340,  174.080],
    ["met5",    0.800,  201.280], ["met5", 2970.340,  201.280],
    ["met5",    0.800,  228.480], ["met5", 2970.340,  228.480],
    ["met5",    0.800,  255.680], ["met5", 2970.340,  255.680],
    ["met5",    0.800,  282.880], ["met5", 2970.340,  282.880],
    ["met5",    0.800,  310.080], ["met5", 2970.340,  310.080],
    ["met5",    0.800,  337.280], ["met5", 2970.340,  337.280],
    ["met5",    0.800,  364.480], ["met5", 2970.340,  364.480],
    ["met5",    0.800,  391.680], ["met5", 2970.340,  391.680],
    ["met5",    0.800,  418.880], ["met5", 2970.340,  418.880],
    ["met5",    0.800,  446.080], ["met5", 2970.340,  446.080],
    ["met5",    0.800,  473.280], ["met5", 2970.340,  473.280],
    ["met5",    0.800,  500.480], ["met5", 2970.340,  500.480],
    ["met5",    0.800,  527.680], ["met5", 2970.340,  527.680],
    ["met5",    0.800,  554.880], ["met5", 2970.340,  554.880],
    ["met5",    0.800,  582.080], ["met5", 2970.340,  582.080],
    ["met5",    0.800,  609.280], ["met5", 2970.340,  609.280],
    ["met5",    0.800,  636.480], ["met5", 2970.340,  636.480],
    ["met5",    0.800,  663.680], ["met5", 2970.340,  663.680],
    ["met5",    0.800,  690.880], ["met5", 2970.340,  690.880],
    ["met5",    0.800,  718.080], ["met5", 2970.340,  718.080],
    ["met5",    0.800,  745.280], ["met5", 2970.340,  745.280],
    ["met5",    0.800,  772.480], ["met5", 2970.340,  772.480],
    ["met5",    0.800,  799.680], ["met5", 2970.340,  799.680],
    ["met5",    0.800,  826.880], ["met5", 2970.340,  826.880],
    ["met5",    0.800,  854.080], ["met5", 2970.340,  854.080],
    ["met5",    0.800,  881.280], ["met5", 2970.340,  881.280],
    ["met5",    0.800,  908.480], ["met5", 2970.340,  908.480],
    ["met5",    0.800,  935.680], ["met5", 2970.340,  935.680],
    ["met5",    0.800,  962.880], ["met5", 2970.340,  962.880],
    ["met5",    0.800,  990.080], ["met5", 2970.340,  990.080],
    ["met5",    0.800, 1017.280], ["met5", 2970.340, 1017.280],
    ["met5",    0.800, 1044.480], ["met5", 2970.340, 1044.480],
    ["met5",    0.800, 1071.680], ["met5", 2970.340, 1071.680],
    ["met5",    0.800, 1098.880], ["met5", 2970.340, 1098.880],
    ["met5",    0.800, 1126.080], ["met5", 2970.340, 1126.080],
    ["met5",    0.800, 1153.280], ["met5", 2970.340, 1153.280],
    ["met5",    0.800, 1180.480], ["met5", 2970.340, 1180.480],
    ["met5",    0.800, 1207.680], ["met5", 2970.340, 1207.680],
    ["met5",    0.800, 1234.880], ["met5", 2970.340, 1234.880],
    ["met5",    0.800, 1262.080], ["met5", 2970.340, 1262.080],
    ["met5",    0.800, 1289.280], ["met5", 2970.340, 1289.280],
    ["met5",    0.800, 1316.480], ["met5", 2970.340, 1316.480],
    ["met5",    0.800, 1343.680], ["met5", 2970.340, 1343.680],
    ["met5",    0.800, 1370.880], ["met5", 2970.340, 1370.880],
    ["met5",    0.800, 1398.080], ["met5", 2970.340, 1398.080],
    ["met5",    0.800, 1425.280], ["met5", 2970.340, 1425.280],
    ["met5",    0.800, 1452.480], ["met5", 2970.340, 1452.480],
    ["met5",    0.800, 1479.680], ["met5", 2970.340, 1479.680],
    ["met5",    0.800, 1506.880], ["met5", 2970.340, 1506.880],
    ["met5",    0.800, 1534.080], ["met5", 2970.340, 1534.080],
    ["met5",    0.800, 1561.280], ["met5", 2970.340, 1561.280],
    ["met5",    0.800, 1588.480], ["met5", 2970.340, 1588.480],
    ["met5",    0.800, 1615.680], ["met5", 2970.340, 1615.680],
    ["met5",    0.800, 1642.880], ["met5", 2970.340, 1642.880],
    ["met5",    0.800, 1670.080], ["met5", 2970.340, 1670.080],
    ["met5",    0.800, 1697.280], ["met5", 2970.340, 1697.280],
    ["met5",    0.800, 1724.480], ["met5", 2970.340, 1724.480],
    ["met5",    0.800, 1751.680], ["met5", 2970.340, 1751.680],
    ["met5",    0.800, 1778.880], ["met5", 2970.340, 1778.880],
    ["met5",    0.800, 1806.080], ["met5", 2970.340, 1806.080],
    ["met5",    0.800, 1833.280], ["met5", 2970.340, 1833.280],
]
sources.VSS = [
    ["met5",    0.800,   24.480], ["met5", 2970.340,   24.480],
    ["met5",    0.800,   51.680], ["met5", 2970.340,   51.680],
    ["met5",    0.800,   78.880], ["met5", 2970.340,   78.880],
    ["met5",    0.800,  106.080], ["met5", 2970.340,  106.080],
    ["met5",    0.800,  133.280], ["met5", 2970.340,  133.280],
    ["met5",    0.800,  160.480], ["met5", 2970.340,  160.480],
    ["met5",    0.800,  187.680], ["met5", 2970.340,  187.680],
    ["met5",    0.800,  214.880], ["met5", 2970.340,  214.880],
    ["met5",    0.800,  242.080], ["met5", 2970.340,  242.080],
    ["met5",    0.800,  269.280], ["met5", 2970.340,  269.280],
    ["met5",    0.800,  296.480], ["met5", 2970.340,  296.480],
    ["met5",    0.800,  323.680], ["met5", 2970.340,  323.680],
    ["met5",    0.800,  350.880], ["met5", 2970.340,  350.880],
    ["met5",    0.800,  378.080], ["met5", 2970.340,  378.080],
    ["met5",    0.800,  405.280], ["met5", 2970.340,  405.280],
    ["met5",    0.800,  432.480], ["met5", 2970.340,  432.480],
    ["met5",    0.800,  459.680], ["met5", 2970.340,  459.680],
    ["met5",    0.800,  486.880], ["met5", 2970.340,  486.880],
    ["met5",    0.800,  514.080], ["met5", 2970.340,  514.080],
    ["met5",    0.800,  541.280], ["met5", 2970.340,  541.280],
    ["met5",    0.800,  568.480], ["met5", 2970.340,  568.480],
    ["met5",    0.800,  595.680], ["met5", 2970.340,  595.680],
    ["met5",    0.800,  622.880], ["met5", 2970.340,  622.880],
    ["met5",    0.800,  650.080], ["met5", 2970.340,  650.080],
    ["met5",    0.800,  677.280], ["met5", 2970.340,  677.280],
    ["met5",    0.800,  704.480], ["met5", 2970.340,  704.480],
    ["met5",    0.800,  731.680], ["met5", 2970.340,  731.680],
    ["met5",    0.800,  758.880], ["met5", 2970.340,  758.880],
    ["met5",    0.800,  786.080], ["met5", 2970.340,  786.080],
    ["met5",    0.800,  813.280], ["met5", 2970.340,  813.280],
    ["met5",    0.800,  840.480], ["met5", 2970.340,  840.480],
    ["met5",    0.800,  867.680], ["met5", 2970.340,  867.680],
    ["met5",    0.800,  894.880], ["met5", 2970.340,  894.880],
    ["met5",    0.800,  922.080], ["met5", 2970.340,  922.080],
    ["met5",    0.800,  949.280], ["met5", 2970.340,  949.280],
    ["met5",    0.800,  976.480], ["met5", 2970.340,  976.480],
    ["met5",    0.800, 1003.680], ["met5", 2970.340, 1003.680],
    ["met5",    0.800, 1030.880], ["met5", 2970.340, 1030.880],
    ["met5",    0.800, 1058.080], ["met5", 2970.340, 1058.080],
    ["met5",    0.800, 1085.280], ["met5", 2970.340, 1085.280],
    ["met5",    0.800, 1112.480], ["met5", 2970.340, 1112.480],
    ["met5",    0.800, 1139.680], ["met5", 2970.340, 1139.680],
    ["met5",    0.800, 1166.880], ["met5", 2970.340, 1166.880],
    ["met5",    0.800, 1194.080], ["met5", 2970.340, 1194.080],
    ["met5",    0.800, 1221.280], ["met5", 2970.340, 1221.280],
    ["met5",    0.800, 1248.480], ["met5", 2970.340, 1248.480],
    ["met5",    0.800, 1275.680], ["met5", 2970.340, 1275.680],
    ["met5",    0.800, 1302.880], ["met5", 2970.340, 1302.880],
    ["met5",    0.800, 1330.080], ["met5", 2970.340, 1330.080],
    ["met5",    0.800, 1357.280], ["met5", 2970.340, 1357.280],
    ["met5",    0.800, 1384.480], ["met5", 2970.340, 1384.480],
    ["met5",    0.800, 1411.680], ["met5", 2970.340, 1411.680],
    ["met5",    0.800, 1438.880], ["met5", 2970.340, 1438.880],
    ["met5",    0.800, 1466.080], ["met5", 2970.340, 1466.080],
    ["met5",    0.800, 1493.280], ["met5", 2970.340, 1493.280],
    ["met5",    0.800, 1520.480], ["met5", 2970.340, 1520.480],
    ["met5",    0.800, 1547.680], ["met5", 2970.340, 1547.680],
    ["met5",    0.800, 1574.880], ["met5", 2970.340, 1574.880],
    ["met5",    0.800, 1602.080], ["met5", 2970.340, 1602.080],
    ["met5",    0.800, 1629.280], ["met5", 2970.340, 1629.280],
    ["met5",    0.800, 1656.480], ["met5", 2970.340, 1656.480],
    ["met5",    0.800, 1683.680], ["met5", 2970.340, 1683.680],
    ["met5",    0.800, 1710.880], ["met5", 2970.340, 1710.880],
    ["met5",    0.800, 1738.080], ["met5", 2970.340, 1738.080],
    ["met5",    0.800, 1765.280], ["met5", 2970.340, 1765.280],
    ["met5",    0.800, 1792.480], ["met5", 2970.340, 1792.480],
    ["met5",    0.800, 1819.680], ["met5", 2970.340, 1819.680],
    ["met5",    0.800, 1846.880], ["met5", 2970.340, 1846.880],
]

# ----------------------------------------------------------------------------
# dfp100.supplies.toml : supply feed points, written by scripts/power_sources.py
# ----------------------------------------------------------------------------

[power]
sources.VDD = [
    ["met5",    0.800,   38.080], ["met5", 2399.480,   38.080],
    ["met5",    0.800,   65.280], ["met5", 2399.480,   65.280],
    ["met5",    0.800,   92.480], ["met5", 2399.480,   92.480],
    ["met5",    0.800,  119.680], ["met5", 2399.480,  119.680],
    ["met5",    0.800,  146.880], ["met5", 2399.480,  146.880],
    ["met5",    0.800,  174.080], ["met5", 2399.480,  174.080],
    ["met5",    0.800,  201.280], ["met5", 2399.480,  201.280],
    ["met5",    0.800,  228.480], ["met5", 2399.480,  228.480],
    ["met5",    0.800,  255.680], ["met5", 2399.480,  255.680],
    ["met5",    0.800,  282.880], ["met5", 2399.480,  282.880],
    ["met5",    0.800,  310.080], ["met5", 2399.480,  310.080],
    ["met5",    0.800,  337.280], ["met5", 2399.480,  337.280],
    ["met5",    0.800,  364.480], ["met5", 2399.480,  364.480],
    ["met5",    0.800,  391.680], ["met5", 2399.480,  391.680],
    ["met5",    0.800,  418.880], ["met5", 2399.480,  418.880],
    ["met5",    0.800,  446.080], ["met5", 2399.480,  446.080],
    ["met5",    0.800,  473.280], ["met5", 2399.480,  473.280],
    ["met5",    0.800,  500.480], ["met5", 2399.480,  500.480],
    ["met5",    0.800,  527.680], ["met5", 2399.480,  527.680],
    ["met5",    0.800,  554.880], ["met5", 2399.480,  554.880],
    ["met5",    0.800,  582.080], ["met5", 2399.480,  582.080],
    ["met5",    0.800,  609.280], ["met5", 2399.480,  609.280],
    ["met5",    0.800,  636.480], ["met5", 2399.480,  636.480],
    ["met5",    0.800,  663.680], ["met5", 2399.480,  663.680],
    ["met5",    0.800,  690.880], ["met5", 2399.480,  690.880],
    ["met5",    0.800,  718.080], ["met5", 2399.480,  718.080],
    ["met5",    0.800,  745.280], ["met5", 2399.480,  745.280],
    ["met5",    0.800,  772.480], ["met5", 2399.480,  772.480],
    ["met5",    0.800,  799.680], ["met5", 2399.480,  799.680],
    ["met5",    0.800,  826.880], ["met5", 2399.480,  826.880],
    ["met5",    0.800,  854.080], ["met5", 2399.480,  854.080],
    ["met5",    0.800,  881.280], ["met5", 2399.480,  881.280],
    ["met5",    0.800,  908.480], ["met5", 2399.480,  908.480],
    ["met5",    0.800,  935.680], ["met5", 2399.480,  935.680],
    ["met5",    0.800,  962.880], ["met5", 2399.480,  962.880],
    ["met5",    0.800,  990.080], ["met5", 2399.480,  990.080],
    ["met5",    0.800, 1017.280], ["met5", 2399.480, 1017.280],
    ["met5",    0.800, 1044.480], ["met5", 2399.480, 1044.480],
    ["met5",    0.800, 1071.680], ["met5", 2399.480, 1071.680],
    ["met5",    0.800, 1098.880], ["met5", 2399.480, 1098.880],
    ["met5",    0.800, 1126.080], ["met5", 2399.480, 1126.080],
    ["met5",    0.800, 1153.280], ["met5", 2399.480, 1153.280],
    ["met5",    0.800, 1180.480], ["met5", 2399.480, 1180.480],
    ["met5",    0.800, 1207.680], ["met5", 2399.480, 1207.680],
    ["met5",    0.800, 1234.880], ["met5", 2399.480, 1234.880],
    ["met5",    0.800, 1262.080], ["met5", 2399.480, 1262.080],
    ["met5",    0.800, 1289.280], ["met5", 2399.480, 1289.280],
    ["met5",    0.800, 1316.480], ["met5", 2399.480, 1316.480],
    ["met5",    0.800, 1343.680], ["met5", 2399.480, 1343.680],
    ["met5",    0.800, 1370.880], ["met5", 2399.480, 1370.880],
    ["met5",    0.800, 1398.080], ["met5", 2399.480, 1398.080],
    ["met5",    0.800, 1425.280], ["met5", 2399.480, 1425.280],
    ["met5",    0.800, 1452.480], ["met5", 2399.480, 1452.480],
    ["met5",    0.800, 1479.680], ["met5", 2399.480, 1479.680],
]
sources.VSS = [
    ["met5",    0.800,   24.480], ["met5", 2399.480,   24.480],
    ["met5",    0.800,   51.680], ["met5", 2399.480,   51.680],
    ["met5",    0.800,   78.880], ["met5", 2399.480,   78.880],
    ["met5",    0.800,  106.080], ["met5", 2399.480,  106.080],
    ["met5",    0.800,  133.280], ["met5", 2399.480,  133.280],
    ["met5",    0.800,  160.480], ["met5", 2399.480,  160.480],
    ["met5",    0.800,  187.680], ["met5", 2399.480,  187.680],
    ["met5",    0.800,  214.880], ["met5", 2399.480,  214.880],
    ["met5",    0.800,  242.080], ["met5", 2399.480,  242.080],
    ["met5",    0.800,  269.280], ["met5", 2399.480,  269.280],
    ["met5",    0.800,  296.480], ["met5", 2399.480,  296.480],
    ["met5",    0.800,  323.680], ["met5", 2399.480,  323.680],
    ["met5",    0.800,  350.880], ["met5", 2399.480,  350.880],
    ["met5",    0.800,  378.080], ["met5", 2399.480,  378.080],
    ["met5",    0.800,  405.280], ["met5", 2399.480,  405.280],
    ["met5",    0.800,  432.480], ["met5", 2399.480,  432.480],
    ["met5",    0.800,  459.680], ["met5", 2399.480,  459.680],
    ["met5",    0.800,  486.880], ["met5", 2399.480,  486.880],
    ["met5",    0.800,  514.080], ["met5", 2399.480,  514.080],
    ["met5",    0.800,  541.280], ["met5", 2399.480,  541.280],
    ["met5",    0.800,  568.480], ["met5", 2399.480,  568.480],
    ["met5",    0.800,  595.680], ["met5", 2399.480,  595.680],
    ["met5",    0.800,  622.880], ["met5", 2399.480,  622.880],
    ["met5",    0.800,  650.080], ["met5", 2399.480,  650.080],
    ["met5",    0.800,  677.280], ["met5", 2399.480,  677.280],
    ["met5",    0.800,  704.480], ["met5", 2399.480,  704.480],
    ["met5",    0.800,  731.680], ["met5", 2399.480,  731.680],
    ["met5",    0.800,  758.880], ["met5", 2399.480,  758.880],
    ["met5",    0.800,  786.080], ["met5", 2399.480,  786.080],
    ["met5",    0.800,  813.280], ["met5", 2399.480,  813.280],
    ["met5",    0.800,  840.480], ["met5", 2399.480,  840.480],
    ["met5",    0.800,  867.680], ["met5", 2399.480,  867.680],
    ["met5",    0.800,  894.880], ["met5", 2399.480,  894.880],
    ["met5",    0.800,  922.080], ["met5", 2399.480,  922.080],
    ["met5",    0.800,  949.280], ["met5", 2399.480,  949.280],
    ["met5",    0.800,  976.480], ["met5", 2399.480,  976.480],
    ["met5",    0.800, 1003.680], ["met5", 2399.480, 1003.680],
    ["met5",    0.800, 1030.880], ["met5", 2399.480, 1030.880],
    ["met5",    0.800, 1058.080], ["met5", 2399.480, 1058.080],
    ["met5",    0.800, 1085.280], ["met5", 2399.480, 1085.280],
    ["met5",    0.800, 1112.480], ["met5", 2399.480, 1112.480],
    ["met5",    0.800, 1139.680], ["met5", 2399.480, 1139.680],
    ["met5",    0.800, 1166.880], ["met5", 2399.480, 1166.880],
    ["met5",    0.800, 1194.080], ["met5", 2399.480, 1194.080],
    ["met5",    0.800, 1221.280], ["met5", 2399.480, 1221.280],
    ["met5",    0.800, 1248.480], ["met5", 2399.480, 1248.480],
    ["met5",    0.800, 1275.680], ["met5", 2399.480, 1275.680],
    ["met5",    0.800, 1302.880], ["met5", 2399.480, 1302.880],
    ["met5",    0.800, 1330.080], ["met5", 2399.480, 1330.080],
    ["met5",    0.800, 1357.280], ["met5", 2399.480, 1357.280],
    ["met5",    0.800, 1384.480], ["met5", 2399.480, 1384.480],
    ["met5",    0.800, 1411.680], ["met5", 2399.480, 1411.680],
    ["met5",    0.800, 1438.880], ["met5", 2399.480, 1438.880],
    ["met5",    0.800, 1466.080], ["met5", 2399.480, 1466.080],
]

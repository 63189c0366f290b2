# 22 x 3 bump sites at a 50 um pitch, alternating rails, 6 points a site
# on the M9 straps beneath each 16 um pad
# Written by flow/bumps.py from build/sorachi_ecc/final.def
[power]
sources.VDD = [
    ["M9", 36.209, 24.905],
    ["M9", 36.209, 31.155],
    ["M9", 42.459, 24.905],
    ["M9", 42.459, 31.155],
    ["M9", 48.709, 24.905],
    ["M9", 48.709, 31.155],
    ["M9", 136.209, 24.905],
    ["M9", 136.209, 31.155],
    ["M9", 142.459, 24.905],
    ["M9", 142.459, 31.155],
    ["M9", 148.709, 24.905],
    ["M9", 148.709, 31.155],
    ["M9", 236.209, 24.905],
    ["M9", 236.209, 31.155],
    ["M9", 242.459, 24.905],
    ["M9", 242.459, 31.155],
    ["M9", 248.709, 24.905],
    ["M9", 248.709, 31.155],
    ["M9", 336.209, 24.905],
    ["M9", 336.209, 31.155],
    ["M9", 342.459, 24.905],
    ["M9", 342.459, 31.155],
    ["M9", 348.709, 24.905],
    ["M9", 348.709, 31.155],
    ["M9", 436.209, 24.905],
    ["M9", 436.209, 31.155],
    ["M9", 442.459, 24.905],
    ["M9", 442.459, 31.155],
    ["M9", 448.709, 24.905],
    ["M9", 448.709, 31.155],
    ["M9", 536.209, 24.905],
    ["M9", 536.209, 31.155],
    ["M9", 542.459, 24.905],
    ["M9", 542.459, 31.155],
    ["M9", 548.709, 24.905],
    ["M9", 548.709, 31.155],
    ["M9", 636.209, 24.905],
    ["M9", 636.209, 31.155],
    ["M9", 642.459, 24.905],
    ["M9", 642.459, 31.155],
    ["M9", 648.709, 24.905],
    ["M9", 648.709, 31.155],
    ["M9", 736.209, 24.905],
    ["M9", 736.209, 31.155],
    ["M9", 742.459, 24.905],
    ["M9", 742.459, 31.155],
    ["M9", 748.709, 24.905],
    ["M9", 748.709, 31.155],
    ["M9", 836.209, 24.905],
    ["M9", 836.209, 31.155],
    ["M9", 842.459, 24.905],
    ["M9", 842.459, 31.155],
    ["M9", 848.709, 24.905],
    ["M9", 848.709, 31.155],
    ["M9", 936.209, 24.905],
    ["M9", 936.209, 31.155],
    ["M9", 942.459, 24.905],
    ["M9", 942.459, 31.155],
    ["M9", 948.709, 24.905],
    ["M9", 948.709, 31.155],
    ["M9", 1036.209, 24.905],
    ["M9", 1036.209, 31.155],
    ["M9", 1042.459, 24.905],
    ["M9", 1042.459, 31.155],
    ["M9", 1048.709, 24.905],
    ["M9", 1048.709, 31.155],
    ["M9", 86.209, 74.905],
    ["M9", 86.209, 81.155],
    ["M9", 92.459, 74.905],
    ["M9", 92.459, 81.155],
    ["M9", 98.709, 74.905],
    ["M9", 98.709, 81.155],
    ["M9", 186.209, 74.905],
    ["M9", 186.209, 81.155],
    ["M9", 192.459, 74.905],
    ["M9", 192.459, 81.155],
    ["M9", 198.709, 74.905],
    ["M9", 198.709, 81.155],
    ["M9", 286.209, 74.905],
    ["M9", 286.209, 81.155],
    ["M9", 292.459, 74.905],
    ["M9", 292.459, 81.155],
    ["M9", 298.709, 74.905],
    ["M9", 298.709, 81.155],
    ["M9", 386.209, 74.905],
    ["M9", 386.209, 81.155],
    ["M9", 392.459, 74.905],
    ["M9", 392.459, 81.155],
    ["M9", 398.709, 74.905],
    ["M9", 398.709, 81.155],
    ["M9", 486.209, 74.905],
    ["M9", 486.209, 81.155],
    ["M9", 492.459, 74.905],
    ["M9", 492.459, 81.155],
    ["M9", 498.709, 74.905],
    ["M9", 498.709, 81.155],
    ["M9", 586.209, 74.905],
    ["M9", 586.209, 81.155],
    ["M9", 592.459, 74.905],
    ["M9", 592.459, 81.155],
    ["M9", 598.709, 74.905],
    ["M9", 598.709, 81.155],
    ["M9", 686.209, 74.905],
    ["M9", 686.209, 81.155],
    ["M9", 692.459, 74.905],
    ["M9", 692.459, 81.155],
    ["M9", 698.709, 74.905],
    ["M9", 698.709, 81.155],
    ["M9", 786.209, 74.905],
    ["M9", 786.209, 81.155],
    ["M9", 792.459, 74.905],
    ["M9", 792.459, 81.155],
    ["M9", 798.709, 74.905],
    ["M9", 798.709, 81.155],
    ["M9", 886.209, 74.905],
    ["M9", 886.209, 81.155],
    ["M9", 892.459, 74.905],
    ["M9", 892.459, 81.155],
    ["M9", 898.709, 74.905],
    ["M9", 898.709, 81.155],
    ["M9", 986.209, 74.905],
    ["M9", 986.209, 81.155],
    ["M9", 992.459, 74.905],
    ["M9", 992.459, 81.155],
    ["M9", 998.709, 74.905],
    ["M9", 998.709, 81.155],
    ["M9", 1086.209, 74.905],
    ["M9", 1086.209, 81.155],
    ["M9", 1092.459, 74.905],
    ["M9", 1092.459, 81.155],
    ["M9", 1098.709, 74.905],
    ["M9", 1098.709, 81.155],
    ["M9", 36.209, 124.905],
    ["M9", 36.209, 131.155],
    ["M9", 42.459, 124.905],
    ["M9", 42.459, 131.155],
    ["M9", 48.709, 124.905],
    ["M9", 48.709, 131.155],
    ["M9", 136.209, 124.905],
    ["M9", 136.209, 131.155],
    ["M9", 142.459, 124.905],
    ["M9", 142.459, 131.155],
    ["M9", 148.709, 124.905],
    ["M9", 148.709, 131.155],
    ["M9", 236.209, 124.905],
    ["M9", 236.209, 131.155],
    ["M9", 242.459, 124.905],
    ["M9", 242.459, 131.155],
    ["M9", 248.709, 124.905],
    ["M9", 248.709, 131.155],
    ["M9", 336.209, 124.905],
    ["M9", 336.209, 131.155],
    ["M9", 342.459, 124.905],
    ["M9", 342.459, 131.155],
    ["M9", 348.709, 124.905],
    ["M9", 348.709, 131.155],
    ["M9", 436.209, 124.905],
    ["M9", 436.209, 131.155],
    ["M9", 442.459, 124.905],
    ["M9", 442.459, 131.155],
    ["M9", 448.709, 124.905],
    ["M9", 448.709, 131.155],
    ["M9", 536.209, 124.905],
    ["M9", 536.209, 131.155],
    ["M9", 542.459, 124.905],
    ["M9", 542.459, 131.155],
    ["M9", 548.709, 124.905],
    ["M9", 548.709, 131.155],
    ["M9", 636.209, 124.905],
    ["M9", 636.209, 131.155],
    ["M9", 642.459, 124.905],
    ["M9", 642.459, 131.155],
    ["M9", 648.709, 124.905],
    ["M9", 648.709, 131.155],
    ["M9", 736.209, 124.905],
    ["M9", 736.209, 131.155],
    ["M9", 742.459, 124.905],
    ["M9", 742.459, 131.155],
    ["M9", 748.709, 124.905],
    ["M9", 748.709, 131.155],
    ["M9", 836.209, 124.905],
    ["M9", 836.209, 131.155],
    ["M9", 842.459, 124.905],
    ["M9", 842.459, 131.155],
    ["M9", 848.709, 124.905],
    ["M9", 848.709, 131.155],
    ["M9", 936.209, 124.905],
    ["M9", 936.209, 131.155],
    ["M9", 942.459, 124.905],
    ["M9", 942.459, 131.155],
    ["M9", 948.709, 124.905],
    ["M9", 948.709, 131.155],
    ["M9", 1036.209, 124.905],
    ["M9", 1036.209, 131.155],
    ["M9", 1042.459, 124.905],
    ["M9", 1042.459, 131.155],
    ["M9", 1048.709, 124.905],
    ["M9", 1048.709, 131.155],
]
sources.VSS = [
    ["M9", 89.334, 21.78],
    ["M9", 89.334, 28.03],
    ["M9", 89.334, 34.28],
    ["M9", 95.584, 21.78],
    ["M9", 95.584, 28.03],
    ["M9", 95.584, 34.28],
    ["M9", 189.334, 21.78],
    ["M9", 189.334, 28.03],
    ["M9", 189.334, 34.28],
    ["M9", 195.584, 21.78],
    ["M9", 195.584, 28.03],
    ["M9", 195.584, 34.28],
    ["M9", 289.334, 21.78],
    ["M9", 289.334, 28.03],
    ["M9", 289.334, 34.28],
    ["M9", 295.584, 21.78],
    ["M9", 295.584, 28.03],
    ["M9", 295.584, 34.28],
    ["M9", 389.334, 21.78],
    ["M9", 389.334, 28.03],
    ["M9", 389.334, 34.28],
    ["M9", 395.584, 21.78],
    ["M9", 395.584, 28.03],
    ["M9", 395.584, 34.28],
    ["M9", 489.334, 21.78],
    ["M9", 489.334, 28.03],
    ["M9", 489.334, 34.28],
    ["M9", 495.584, 21.78],
    ["M9", 495.584, 28.03],
    ["M9", 495.584, 34.28],
    ["M9", 589.334, 21.78],
    ["M9", 589.334, 28.03],
    ["M9", 589.334, 34.28],
    ["M9", 595.584, 21.78],
    ["M9", 595.584, 28.03],
    ["M9", 595.584, 34.28],
    ["M9", 689.334, 21.78],
    ["M9", 689.334, 28.03],
    ["M9", 689.334, 34.28],
    ["M9", 695.584, 21.78],
    ["M9", 695.584, 28.03],
    ["M9", 695.584, 34.28],
    ["M9", 789.334, 21.78],
    ["M9", 789.334, 28.03],
    ["M9", 789.334, 34.28],
    ["M9", 795.584, 21.78],
    ["M9", 795.584, 28.03],
    ["M9", 795.584, 34.28],
    ["M9", 889.334, 21.78],
    ["M9", 889.334, 28.03],
    ["M9", 889.334, 34.28],
    ["M9", 895.584, 21.78],
    ["M9", 895.584, 28.03],
    ["M9", 895.584, 34.28],
    ["M9", 989.334, 21.78],
    ["M9", 989.334, 28.03],
    ["M9", 989.334, 34.28],
    ["M9", 995.584, 21.78],
    ["M9", 995.584, 28.03],
    ["M9", 995.584, 34.28],
    ["M9", 1089.334, 21.78],
    ["M9", 1089.334, 28.03],
    ["M9", 1089.334, 34.28],
    ["M9", 1095.584, 21.78],
    ["M9", 1095.584, 28.03],
    ["M9", 1095.584, 34.28],
    ["M9", 39.334, 71.78],
    ["M9", 39.334, 78.03],
    ["M9", 39.334, 84.28],
    ["M9", 45.584, 71.78],
    ["M9", 45.584, 78.03],
    ["M9", 45.584, 84.28],
    ["M9", 139.334, 71.78],
    ["M9", 139.334, 78.03],
    ["M9", 139.334, 84.28],
    ["M9", 145.584, 71.78],
    ["M9", 145.584, 78.03],
    ["M9", 145.584, 84.28],
    ["M9", 239.334, 71.78],
    ["M9", 239.334, 78.03],
    ["M9", 239.334, 84.28],
    ["M9", 245.584, 71.78],
    ["M9", 245.584, 78.03],
    ["M9", 245.584, 84.28],
    ["M9", 339.334, 71.78],
    ["M9", 339.334, 78.03],
    ["M9", 339.334, 84.28],
    ["M9", 345.584, 71.78],
    ["M9", 345.584, 78.03],
    ["M9", 345.584, 84.28],
    ["M9", 439.334, 71.78],
    ["M9", 439.334, 78.03],
    ["M9", 439.334, 84.28],
    ["M9", 445.584, 71.78],
    ["M9", 445.584, 78.03],
    ["M9", 445.584, 84.28],
    ["M9", 539.334, 71.78],
    ["M9", 539.334, 78.03],
    ["M9", 539.334, 84.28],
    ["M9", 545.584, 71.78],
    ["M9", 545.584, 78.03],
    ["M9", 545.584, 84.28],
    ["M9", 639.334, 71.78],
    ["M9", 639.334, 78.03],
    ["M9", 639.334, 84.28],
    ["M9", 645.584, 71.78],
    ["M9", 645.584, 78.03],
    ["M9", 645.584, 84.28],
    ["M9", 739.334, 71.78],
    ["M9", 739.334, 78.03],
    ["M9", 739.334, 84.28],
    ["M9", 745.584, 71.78],
    ["M9", 745.584, 78.03],
    ["M9", 745.584, 84.28],
    ["M9", 839.334, 71.78],
    ["M9", 839.334, 78.03],
    ["M9", 839.334, 84.28],
    ["M9", 845.584, 71.78],
    ["M9", 845.584, 78.03],
    ["M9", 845.584, 84.28],
    ["M9", 939.334, 71.78],
    ["M9", 939.334, 78.03],
    ["M9", 939.334, 84.28],
    ["M9", 945.584, 71.78],
    ["M9", 945.584, 78.03],
    ["M9", 945.584, 84.28],
    ["M9", 1039.334, 71.78],
    ["M9", 1039.334, 78.03],
    ["M9", 1039.334, 84.28],
    ["M9", 1045.584, 71.78],
    ["M9", 1045.584, 78.03],
    ["M9", 1045.584, 84.28],
    ["M9", 89.334, 121.78],
    ["M9", 89.334, 128.03],
    ["M9", 89.334, 134.28],
    ["M9", 95.584, 121.78],
    ["M9", 95.584, 128.03],
    ["M9", 95.584, 134.28],
    ["M9", 189.334, 121.78],
    ["M9", 189.334, 128.03],
    ["M9", 189.334, 134.28],
    ["M9", 195.584, 121.78],
    ["M9", 195.584, 128.03],
    ["M9", 195.584, 134.28],
    ["M9", 289.334, 121.78],
    ["M9", 289.334, 128.03],
    ["M9", 289.334, 134.28],
    ["M9", 295.584, 121.78],
    ["M9", 295.584, 128.03],
    ["M9", 295.584, 134.28],
    ["M9", 389.334, 121.78],
    ["M9", 389.334, 128.03],
    ["M9", 389.334, 134.28],
    ["M9", 395.584, 121.78],
    ["M9", 395.584, 128.03],
    ["M9", 395.584, 134.28],
    ["M9", 489.334, 121.78],
    ["M9", 489.334, 128.03],
    ["M9", 489.334, 134.28],
    ["M9", 495.584, 121.78],
    ["M9", 495.584, 128.03],
    ["M9", 495.584, 134.28],
    ["M9", 589.334, 121.78],
    ["M9", 589.334, 128.03],
    ["M9", 589.334, 134.28],
    ["M9", 595.584, 121.78],
    ["M9", 595.584, 128.03],
    ["M9", 595.584, 134.28],
    ["M9", 689.334, 121.78],
    ["M9", 689.334, 128.03],
    ["M9", 689.334, 134.28],
    ["M9", 695.584, 121.78],
    ["M9", 695.584, 128.03],
    ["M9", 695.584, 134.28],
    ["M9", 789.334, 121.78],
    ["M9", 789.334, 128.03],
    ["M9", 789.334, 134.28],
    ["M9", 795.584, 121.78],
    ["M9", 795.584, 128.03],
    ["M9", 795.584, 134.28],
    ["M9", 889.334, 121.78],
    ["M9", 889.334, 128.03],
    ["M9", 889.334, 134.28],
    ["M9", 895.584, 121.78],
    ["M9", 895.584, 128.03],
    ["M9", 895.584, 134.28],
    ["M9", 989.334, 121.78],
    ["M9", 989.334, 128.03],
    ["M9", 989.334, 134.28],
    ["M9", 995.584, 121.78],
    ["M9", 995.584, 128.03],
    ["M9", 995.584, 134.28],
    ["M9", 1089.334, 121.78],
    ["M9", 1089.334, 128.03],
    ["M9", 1089.334, 134.28],
    ["M9", 1095.584, 121.78],
    ["M9", 1095.584, 128.03],
    ["M9", 1095.584, 134.28],
]

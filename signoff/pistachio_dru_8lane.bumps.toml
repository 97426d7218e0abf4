# bump feed points, written by scripts/bump_map.py
[power]
sources.VDD = [["M9", 30.080, 14.167], ["M9", 30.080, 17.500], ["M9", 30.080, 20.833], ["M9", 30.080, 24.167], ["M9", 30.080, 27.500], ["M9", 30.080, 30.833], ["M9", 22.080, 14.167], ["M9", 22.080, 17.500], ["M9", 22.080, 20.833], ["M9", 22.080, 24.167], ["M9", 22.080, 27.500], ["M9", 22.080, 30.833], ["M9", 14.080, 14.167], ["M9", 14.080, 17.500], ["M9", 14.080, 20.833], ["M9", 14.080, 24.167], ["M9", 14.080, 27.500], ["M9", 14.080, 30.833], ["M9", 30.080, 104.167], ["M9", 30.080, 107.500], ["M9", 30.080, 110.833], ["M9", 30.080, 114.167], ["M9", 30.080, 117.500], ["M9", 30.080, 120.833], ["M9", 22.080, 104.167], ["M9", 22.080, 107.500], ["M9", 22.080, 110.833], ["M9", 22.080, 114.167], ["M9", 22.080, 117.500], ["M9", 22.080, 120.833], ["M9", 14.080, 104.167], ["M9", 14.080, 107.500], ["M9", 14.080, 110.833], ["M9", 14.080, 114.167], ["M9", 14.080, 117.500], ["M9", 14.080, 120.833], ["M9", 70.080, 59.167], ["M9", 70.080, 62.500], ["M9", 70.080, 65.833], ["M9", 70.080, 69.167], ["M9", 70.080, 72.500], ["M9", 70.080, 75.833], ["M9", 62.080, 59.167], ["M9", 62.080, 62.500], ["M9", 62.080, 65.833], ["M9", 62.080, 69.167], ["M9", 62.080, 72.500], ["M9", 62.080, 75.833], ["M9", 118.080, 14.167], ["M9", 118.080, 17.500], ["M9", 118.080, 20.833], ["M9", 118.080, 24.167], ["M9", 118.080, 27.500], ["M9", 118.080, 30.833], ["M9", 110.080, 14.167], ["M9", 110.080, 17.500], ["M9", 110.080, 20.833], ["M9", 110.080, 24.167], ["M9", 110.080, 27.500], ["M9", 110.080, 30.833], ["M9", 118.080, 104.167], ["M9", 118.080, 107.500], ["M9", 118.080, 110.833], ["M9", 118.080, 114.167], ["M9", 118.080, 117.500], ["M9", 118.080, 120.833], ["M9", 110.080, 104.167], ["M9", 110.080, 107.500], ["M9", 110.080, 110.833], ["M9", 110.080, 114.167], ["M9", 110.080, 117.500], ["M9", 110.080, 120.833]]
sources.VSS = [["M9", 26.080, 59.167], ["M9", 26.080, 62.500], ["M9", 26.080, 65.833], ["M9", 26.080, 69.167], ["M9", 26.080, 72.500], ["M9", 26.080, 75.833], ["M9", 18.080, 59.167], ["M9", 18.080, 62.500], ["M9", 18.080, 65.833], ["M9", 18.080, 69.167], ["M9", 18.080, 72.500], ["M9", 18.080, 75.833], ["M9", 74.080, 14.167], ["M9", 74.080, 17.500], ["M9", 74.080, 20.833], ["M9", 74.080, 24.167], ["M9", 74.080, 27.500], ["M9", 74.080, 30.833], ["M9", 66.080, 14.167], ["M9", 66.080, 17.500], ["M9", 66.080, 20.833], ["M9", 66.080, 24.167], ["M9", 66.080, 27.500], ["M9", 66.080, 30.833], ["M9", 74.080, 104.167], ["M9", 74.080, 107.500], ["M9", 74.080, 110.833], ["M9", 74.080, 114.167], ["M9", 74.080, 117.500], ["M9", 74.080, 120.833], ["M9", 66.080, 104.167], ["M9", 66.080, 107.500], ["M9", 66.080, 110.833], ["M9", 66.080, 114.167], ["M9", 66.080, 117.500], ["M9", 66.080, 120.833], ["M9", 114.080, 59.167], ["M9", 114.080, 62.500], ["M9", 114.080, 65.833], ["M9", 114.080, 69.167], ["M9", 114.080, 72.500], ["M9", 114.080, 75.833], ["M9", 106.080, 59.167], ["M9", 106.080, 62.500], ["M9", 106.080, 65.833], ["M9", 106.080, 69.167], ["M9", 106.080, 72.500], ["M9", 106.080, 75.833]]

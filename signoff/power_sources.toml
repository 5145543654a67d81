# Bump source points, written by make power-sources
[power]
sources.VDD = [["M9", 31.760, 25.000], ["M9", 26.560, 25.000], ["M9", 21.360, 25.000], ["M9", 130.560, 25.000], ["M9", 125.360, 25.000], ["M9", 120.160, 25.000], ["M9", 229.360, 25.000], ["M9", 224.160, 25.000], ["M9", 218.960, 25.000], ["M9", 78.560, 75.000], ["M9", 73.360, 75.000], ["M9", 68.160, 75.000], ["M9", 182.560, 75.000], ["M9", 177.360, 75.000], ["M9", 172.160, 75.000], ["M9", 281.360, 75.000], ["M9", 276.160, 75.000], ["M9", 270.960, 75.000], ["M9", 31.760, 125.000], ["M9", 26.560, 125.000], ["M9", 21.360, 125.000], ["M9", 130.560, 125.000], ["M9", 125.360, 125.000], ["M9", 120.160, 125.000], ["M9", 229.360, 125.000], ["M9", 224.160, 125.000], ["M9", 218.960, 125.000], ["M9", 78.560, 175.000], ["M9", 73.360, 175.000], ["M9", 68.160, 175.000], ["M9", 182.560, 175.000], ["M9", 177.360, 175.000], ["M9", 172.160, 175.000], ["M9", 281.360, 175.000], ["M9", 276.160, 175.000], ["M9", 270.960, 175.000], ["M9", 31.760, 225.000], ["M9", 26.560, 225.000], ["M9", 21.360, 225.000], ["M9", 130.560, 225.000], ["M9", 125.360, 225.000], ["M9", 120.160, 225.000], ["M9", 229.360, 225.000], ["M9", 224.160, 225.000], ["M9", 218.960, 225.000], ["M9", 78.560, 275.000], ["M9", 73.360, 275.000], ["M9", 68.160, 275.000], ["M9", 182.560, 275.000], ["M9", 177.360, 275.000], ["M9", 172.160, 275.000], ["M9", 281.360, 275.000], ["M9", 276.160, 275.000], ["M9", 270.960, 275.000]]
sources.VSS = [["M9", 81.160, 25.000], ["M9", 75.960, 25.000], ["M9", 70.760, 25.000], ["M9", 179.960, 25.000], ["M9", 174.760, 25.000], ["M9", 169.560, 25.000], ["M9", 278.760, 25.000], ["M9", 273.560, 25.000], ["M9", 268.360, 25.000], ["M9", 29.160, 75.000], ["M9", 23.960, 75.000], ["M9", 18.760, 75.000], ["M9", 127.960, 75.000], ["M9", 122.760, 75.000], ["M9", 117.560, 75.000], ["M9", 231.960, 75.000], ["M9", 226.760, 75.000], ["M9", 221.560, 75.000], ["M9", 81.160, 125.000], ["M9", 75.960, 125.000], ["M9", 70.760, 125.000], ["M9", 179.960, 125.000], ["M9", 174.760, 125.000], ["M9", 169.560, 125.000], ["M9", 278.760, 125.000], ["M9", 273.560, 125.000], ["M9", 268.360, 125.000], ["M9", 29.160, 175.000], ["M9", 23.960, 175.000], ["M9", 18.760, 175.000], ["M9", 127.960, 175.000], ["M9", 122.760, 175.000], ["M9", 117.560, 175.000], ["M9", 231.960, 175.000], ["M9", 226.760, 175.000], ["M9", 221.560, 175.000], ["M9", 81.160, 225.000], ["M9", 75.960, 225.000], ["M9", 70.760, 225.000], ["M9", 179.960, 225.000], ["M9", 174.760, 225.000], ["M9", 169.560, 225.000], ["M9", 278.760, 225.000], ["M9", 273.560, 225.000], ["M9", 268.360, 225.000], ["M9", 29.160, 275.000], ["M9", 23.960, 275.000], ["M9", 18.760, 275.000], ["M9", 127.960, 275.000], ["M9", 122.760, 275.000], ["M9", 117.560, 275.000], ["M9", 231.960, 275.000], ["M9", 226.760, 275.000], ["M9", 221.560, 275.000]]

# Bump source points, written by make power-sources
[power]
sources.VDD = [["M9", 30.680, 25.000], ["M9", 25.480, 25.000], ["M9", 20.280, 25.000], ["M9", 129.480, 25.000], ["M9", 124.280, 25.000], ["M9", 119.080, 25.000], ["M9", 228.280, 25.000], ["M9", 223.080, 25.000], ["M9", 217.880, 25.000], ["M9", 82.680, 75.000], ["M9", 77.480, 75.000], ["M9", 72.280, 75.000], ["M9", 67.080, 75.000], ["M9", 181.480, 75.000], ["M9", 176.280, 75.000], ["M9", 171.080, 75.000], ["M9", 30.680, 125.000], ["M9", 25.480, 125.000], ["M9", 20.280, 125.000], ["M9", 129.480, 125.000], ["M9", 124.280, 125.000], ["M9", 119.080, 125.000], ["M9", 228.280, 125.000], ["M9", 223.080, 125.000], ["M9", 217.880, 125.000], ["M9", 82.680, 175.000], ["M9", 77.480, 175.000], ["M9", 72.280, 175.000], ["M9", 67.080, 175.000], ["M9", 181.480, 175.000], ["M9", 176.280, 175.000], ["M9", 171.080, 175.000], ["M9", 30.680, 225.000], ["M9", 25.480, 225.000], ["M9", 20.280, 225.000], ["M9", 129.480, 225.000], ["M9", 124.280, 225.000], ["M9", 119.080, 225.000], ["M9", 228.280, 225.000], ["M9", 223.080, 225.000], ["M9", 217.880, 225.000], ["M9", 82.680, 275.000], ["M9", 77.480, 275.000], ["M9", 72.280, 275.000], ["M9", 67.080, 275.000], ["M9", 181.480, 275.000], ["M9", 176.280, 275.000], ["M9", 171.080, 275.000]]
sources.VSS = [["M9", 80.080, 25.000], ["M9", 74.880, 25.000], ["M9", 69.680, 25.000], ["M9", 178.880, 25.000], ["M9", 173.680, 25.000], ["M9", 168.480, 25.000], ["M9", 28.080, 75.000], ["M9", 22.880, 75.000], ["M9", 17.680, 75.000], ["M9", 132.080, 75.000], ["M9", 126.880, 75.000], ["M9", 121.680, 75.000], ["M9", 230.880, 75.000], ["M9", 225.680, 75.000], ["M9", 220.480, 75.000], ["M9", 80.080, 125.000], ["M9", 74.880, 125.000], ["M9", 69.680, 125.000], ["M9", 178.880, 125.000], ["M9", 173.680, 125.000], ["M9", 168.480, 125.000], ["M9", 28.080, 175.000], ["M9", 22.880, 175.000], ["M9", 17.680, 175.000], ["M9", 132.080, 175.000], ["M9", 126.880, 175.000], ["M9", 121.680, 175.000], ["M9", 230.880, 175.000], ["M9", 225.680, 175.000], ["M9", 220.480, 175.000], ["M9", 80.080, 225.000], ["M9", 74.880, 225.000], ["M9", 69.680, 225.000], ["M9", 178.880, 225.000], ["M9", 173.680, 225.000], ["M9", 168.480, 225.000], ["M9", 28.080, 275.000], ["M9", 22.880, 275.000], ["M9", 17.680, 275.000], ["M9", 132.080, 275.000], ["M9", 126.880, 275.000], ["M9", 121.680, 275.000], ["M9", 230.880, 275.000], ["M9", 225.680, 275.000], ["M9", 220.480, 275.000]]

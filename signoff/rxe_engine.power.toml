# generated from the grid stage's feed points (flow/pdn.tcl) by make power-sources
[power]
sources.VDD = [["M7", 4.444, 4.000], ["M7", 4.444, 6.000], ["M7", 4.444, 8.000], ["M7", 4.444, 10.000], ["M7", 4.444, 12.000], ["M7", 4.444, 14.000], ["M7", 4.444, 16.000], ["M7", 4.444, 18.000], ["M7", 10.000, 4.000], ["M7", 10.000, 6.000], ["M7", 10.000, 8.000], ["M7", 10.000, 10.000], ["M7", 10.000, 12.000], ["M7", 10.000, 14.000], ["M7", 10.000, 16.000], ["M7", 10.000, 18.000], ["M7", 15.556, 4.000], ["M7", 15.556, 6.000], ["M7", 15.556, 8.000], ["M7", 15.556, 10.000], ["M7", 15.556, 12.000], ["M7", 15.556, 14.000], ["M7", 15.556, 16.000], ["M7", 15.556, 18.000], ["M7", 4.444, 52.000], ["M7", 4.444, 54.000], ["M7", 4.444, 56.000], ["M7", 4.444, 58.000], ["M7", 4.444, 60.000], ["M7", 4.444, 62.000], ["M7", 4.444, 64.000], ["M7", 4.444, 66.000], ["M7", 4.444, 68.000], ["M7", 10.000, 52.000], ["M7", 10.000, 54.000], ["M7", 10.000, 56.000], ["M7", 10.000, 58.000], ["M7", 10.000, 60.000], ["M7", 10.000, 62.000], ["M7", 10.000, 64.000], ["M7", 10.000, 66.000], ["M7", 10.000, 68.000], ["M7", 15.556, 52.000], ["M7", 15.556, 54.000], ["M7", 15.556, 56.000], ["M7", 15.556, 58.000], ["M7", 15.556, 60.000], ["M7", 15.556, 62.000], ["M7", 15.556, 64.000], ["M7", 15.556, 66.000], ["M7", 15.556, 68.000], ["M7", 4.444, 102.000], ["M7", 4.444, 104.000], ["M7", 4.444, 106.000], ["M7", 4.444, 108.000], ["M7", 4.444, 110.000], ["M7", 4.444, 112.000], ["M7", 4.444, 114.000], ["M7", 4.444, 116.000], ["M7", 4.444, 118.000], ["M7", 10.000, 102.000], ["M7", 10.000, 104.000], ["M7", 10.000, 106.000], ["M7", 10.000, 108.000], ["M7", 10.000, 110.000], ["M7", 10.000, 112.000], ["M7", 10.000, 114.000], ["M7", 10.000, 116.000], ["M7", 10.000, 118.000], ["M7", 15.556, 102.000], ["M7", 15.556, 104.000], ["M7", 15.556, 106.000], ["M7", 15.556, 108.000], ["M7", 15.556, 110.000], ["M7", 15.556, 112.000], ["M7", 15.556, 114.000], ["M7", 15.556, 116.000], ["M7", 15.556, 118.000], ["M7", 4.444, 152.000], ["M7", 4.444, 154.000], ["M7", 4.444, 156.000], ["M7", 4.444, 158.000], ["M7", 4.444, 160.000], ["M7", 4.444, 162.000], ["M7", 4.444, 164.000], ["M7", 4.444, 166.000], ["M7", 4.444, 168.000], ["M7", 10.000, 152.000], ["M7", 10.000, 154.000], ["M7", 10.000, 156.000], ["M7", 10.000, 158.000], ["M7", 10.000, 160.000], ["M7", 10.000, 162.000], ["M7", 10.000, 164.000], ["M7", 10.000, 166.000], ["M7", 10.000, 168.000], ["M7", 15.556, 152.000], ["M7", 15.556, 154.000], ["M7", 15.556, 156.000], ["M7", 15.556, 158.000], ["M7", 15.556, 160.000], ["M7", 15.556, 162.000], ["M7", 15.556, 164.000], ["M7", 15.556, 166.000], ["M7", 15.556, 168.000], ["M7", 54.448, 4.000], ["M7", 54.448, 6.000], ["M7", 54.448, 8.000], ["M7", 54.448, 10.000], ["M7", 54.448, 12.000], ["M7", 54.448, 14.000], ["M7", 54.448, 16.000], ["M7", 54.448, 18.000], ["M7", 60.004, 4.000], ["M7", 60.004, 6.000], ["M7", 60.004, 8.000], ["M7", 60.004, 10.000], ["M7", 60.004, 12.000], ["M7", 60.004, 14.000], ["M7", 60.004, 16.000], ["M7", 60.004, 18.000], ["M7", 65.560, 4.000], ["M7", 65.560, 6.000], ["M7", 65.560, 8.000], ["M7", 65.560, 10.000], ["M7", 65.560, 12.000], ["M7", 65.560, 14.000], ["M7", 65.560, 16.000], ["M7", 65.560, 18.000], ["M7", 54.448, 52.000], ["M7", 54.448, 54.000], ["M7", 54.448, 56.000], ["M7", 54.448, 58.000], ["M7", 54.448, 60.000], ["M7", 54.448, 62.000], ["M7", 54.448, 64.000], ["M7", 54.448, 66.000], ["M7", 54.448, 68.000], ["M7", 60.004, 52.000], ["M7", 60.004, 54.000], ["M7", 60.004, 56.000], ["M7", 60.004, 58.000], ["M7", 60.004, 60.000], ["M7", 60.004, 62.000], ["M7", 60.004, 64.000], ["M7", 60.004, 66.000], ["M7", 60.004, 68.000], ["M7", 65.560, 52.000], ["M7", 65.560, 54.000], ["M7", 65.560, 56.000], ["M7", 65.560, 58.000], ["M7", 65.560, 60.000], ["M7", 65.560, 62.000], ["M7", 65.560, 64.000], ["M7", 65.560, 66.000], ["M7", 65.560, 68.000], ["M7", 54.448, 102.000], ["M7", 54.448, 104.000], ["M7", 54.448, 106.000], ["M7", 54.448, 108.000], ["M7", 54.448, 110.000], ["M7", 54.448, 112.000], ["M7", 54.448, 114.000], ["M7", 54.448, 116.000], ["M7", 54.448, 118.000], ["M7", 60.004, 102.000], ["M7", 60.004, 104.000], ["M7", 60.004, 106.000], ["M7", 60.004, 108.000], ["M7", 60.004, 110.000], ["M7", 60.004, 112.000], ["M7", 60.004, 114.000], ["M7", 60.004, 116.000], ["M7", 60.004, 118.000], ["M7", 65.560, 102.000], ["M7", 65.560, 104.000], ["M7", 65.560, 106.000], ["M7", 65.560, 108.000], ["M7", 65.560, 110.000], ["M7", 65.560, 112.000], ["M7", 65.560, 114.000], ["M7", 65.560, 116.000], ["M7", 65.560, 118.000], ["M7", 54.448, 152.000], ["M7", 54.448, 154.000], ["M7", 54.448, 156.000], ["M7", 54.448, 158.000], ["M7", 54.448, 160.000], ["M7", 54.448, 162.000], ["M7", 54.448, 164.000], ["M7", 54.448, 166.000], ["M7", 54.448, 168.000], ["M7", 60.004, 152.000], ["M7", 60.004, 154.000], ["M7", 60.004, 156.000], ["M7", 60.004, 158.000], ["M7", 60.004, 160.000], ["M7", 60.004, 162.000], ["M7", 60.004, 164.000], ["M7", 60.004, 166.000], ["M7", 60.004, 168.000], ["M7", 65.560, 152.000], ["M7", 65.560, 154.000], ["M7", 65.560, 156.000], ["M7", 65.560, 158.000], ["M7", 65.560, 160.000], ["M7", 65.560, 162.000], ["M7", 65.560, 164.000], ["M7", 65.560, 166.000], ["M7", 65.560, 168.000], ["M7", 104.452, 4.000], ["M7", 104.452, 6.000], ["M7", 104.452, 8.000], ["M7", 104.452, 10.000], ["M7", 104.452, 12.000], ["M7", 104.452, 14.000], ["M7", 104.452, 16.000], ["M7", 104.452, 18.000], ["M7", 110.008, 4.000], ["M7", 110.008, 6.000], ["M7", 110.008, 8.000], ["M7", 110.008, 10.000], ["M7", 110.008, 12.000], ["M7", 110.008, 14.000], ["M7", 110.008, 16.000], ["M7", 110.008, 18.000], ["M7", 115.564, 4.000], ["M7", 115.564, 6.000], ["M7", 115.564, 8.000], ["M7", 115.564, 10.000], ["M7", 115.564, 12.000], ["M7", 115.564, 14.000], ["M7", 115.564, 16.000], ["M7", 115.564, 18.000], ["M7", 104.452, 52.000], ["M7", 104.452, 54.000], ["M7", 104.452, 56.000], ["M7", 104.452, 58.000], ["M7", 104.452, 60.000], ["M7", 104.452, 62.000], ["M7", 104.452, 64.000], ["M7", 104.452, 66.000], ["M7", 104.452, 68.000], ["M7", 110.008, 52.000], ["M7", 110.008, 54.000], ["M7", 110.008, 56.000], ["M7", 110.008, 58.000], ["M7", 110.008, 60.000], ["M7", 110.008, 62.000], ["M7", 110.008, 64.000], ["M7", 110.008, 66.000], ["M7", 110.008, 68.000], ["M7", 115.564, 52.000], ["M7", 115.564, 54.000], ["M7", 115.564, 56.000], ["M7", 115.564, 58.000], ["M7", 115.564, 60.000], ["M7", 115.564, 62.000], ["M7", 115.564, 64.000], ["M7", 115.564, 66.000], ["M7", 115.564, 68.000], ["M7", 104.452, 102.000], ["M7", 104.452, 104.000], ["M7", 104.452, 106.000], ["M7", 104.452, 108.000], ["M7", 104.452, 110.000], ["M7", 104.452, 112.000], ["M7", 104.452, 114.000], ["M7", 104.452, 116.000], ["M7", 104.452, 118.000], ["M7", 110.008, 102.000], ["M7", 110.008, 104.000], ["M7", 110.008, 106.000], ["M7", 110.008, 108.000], ["M7", 110.008, 110.000], ["M7", 110.008, 112.000], ["M7", 110.008, 114.000], ["M7", 110.008, 116.000], ["M7", 110.008, 118.000], ["M7", 115.564, 102.000], ["M7", 115.564, 104.000], ["M7", 115.564, 106.000], ["M7", 115.564, 108.000], ["M7", 115.564, 110.000], ["M7", 115.564, 112.000], ["M7", 115.564, 114.000], ["M7", 115.564, 116.000], ["M7", 115.564, 118.000], ["M7", 104.452, 152.000], ["M7", 104.452, 154.000], ["M7", 104.452, 156.000], ["M7", 104.452, 158.000], ["M7", 104.452, 160.000], ["M7", 104.452, 162.000], ["M7", 104.452, 164.000], ["M7", 104.452, 166.000], ["M7", 104.452, 168.000], ["M7", 110.008, 152.000], ["M7", 110.008, 154.000], ["M7", 110.008, 156.000], ["M7", 110.008, 158.000], ["M7", 110.008, 160.000], ["M7", 110.008, 162.000], ["M7", 110.008, 164.000], ["M7", 110.008, 166.000], ["M7", 110.008, 168.000], ["M7", 115.564, 152.000], ["M7", 115.564, 154.000], ["M7", 115.564, 156.000], ["M7", 115.564, 158.000], ["M7", 115.564, 160.000], ["M7", 115.564, 162.000], ["M7", 115.564, 164.000], ["M7", 115.564, 166.000], ["M7", 115.564, 168.000], ["M7", 154.456, 4.000], ["M7", 154.456, 6.000], ["M7", 154.456, 8.000], ["M7", 154.456, 10.000], ["M7", 154.456, 12.000], ["M7", 154.456, 14.000], ["M7", 154.456, 16.000], ["M7", 154.456, 18.000], ["M7", 160.012, 4.000], ["M7", 160.012, 6.000], ["M7", 160.012, 8.000], ["M7", 160.012, 10.000], ["M7", 160.012, 12.000], ["M7", 160.012, 14.000], ["M7", 160.012, 16.000], ["M7", 160.012, 18.000], ["M7", 165.568, 4.000], ["M7", 165.568, 6.000], ["M7", 165.568, 8.000], ["M7", 165.568, 10.000], ["M7", 165.568, 12.000], ["M7", 165.568, 14.000], ["M7", 165.568, 16.000], ["M7", 165.568, 18.000], ["M7", 154.456, 52.000], ["M7", 154.456, 54.000], ["M7", 154.456, 56.000], ["M7", 154.456, 58.000], ["M7", 154.456, 60.000], ["M7", 154.456, 62.000], ["M7", 154.456, 64.000], ["M7", 154.456, 66.000], ["M7", 154.456, 68.000], ["M7", 160.012, 52.000], ["M7", 160.012, 54.000], ["M7", 160.012, 56.000], ["M7", 160.012, 58.000], ["M7", 160.012, 60.000], ["M7", 160.012, 62.000], ["M7", 160.012, 64.000], ["M7", 160.012, 66.000], ["M7", 160.012, 68.000], ["M7", 165.568, 52.000], ["M7", 165.568, 54.000], ["M7", 165.568, 56.000], ["M7", 165.568, 58.000], ["M7", 165.568, 60.000], ["M7", 165.568, 62.000], ["M7", 165.568, 64.000], ["M7", 165.568, 66.000], ["M7", 165.568, 68.000], ["M7", 154.456, 102.000], ["M7", 154.456, 104.000], ["M7", 154.456, 106.000], ["M7", 154.456, 108.000], ["M7", 154.456, 110.000], ["M7", 154.456, 112.000], ["M7", 154.456, 114.000], ["M7", 154.456, 116.000], ["M7", 154.456, 118.000], ["M7", 160.012, 102.000], ["M7", 160.012, 104.000], ["M7", 160.012, 106.000], ["M7", 160.012, 108.000], ["M7", 160.012, 110.000], ["M7", 160.012, 112.000], ["M7", 160.012, 114.000], ["M7", 160.012, 116.000], ["M7", 160.012, 118.000], ["M7", 165.568, 102.000], ["M7", 165.568, 104.000], ["M7", 165.568, 106.000], ["M7", 165.568, 108.000], ["M7", 165.568, 110.000], ["M7", 165.568, 112.000], ["M7", 165.568, 114.000], ["M7", 165.568, 116.000], ["M7", 165.568, 118.000], ["M7", 154.456, 152.000], ["M7", 154.456, 154.000], ["M7", 154.456, 156.000], ["M7", 154.456, 158.000], ["M7", 154.456, 160.000], ["M7", 154.456, 162.000], ["M7", 154.456, 164.000], ["M7", 154.456, 166.000], ["M7", 154.456, 168.000], ["M7", 160.012, 152.000], ["M7", 160.012, 154.000], ["M7", 160.012, 156.000], ["M7", 160.012, 158.000], ["M7", 160.012, 160.000], ["M7", 160.012, 162.000], ["M7", 160.012, 164.000], ["M7", 160.012, 166.000], ["M7", 160.012, 168.000], ["M7", 165.568, 152.000], ["M7", 165.568, 154.000], ["M7", 165.568, 156.000], ["M7", 165.568, 158.000], ["M7", 165.568, 160.000], ["M7", 165.568, 162.000], ["M7", 165.568, 164.000], ["M7", 165.568, 166.000], ["M7", 165.568, 168.000], ["M7", 204.460, 4.000], ["M7", 204.460, 6.000], ["M7", 204.460, 8.000], ["M7", 204.460, 10.000], ["M7", 204.460, 12.000], ["M7", 204.460, 14.000], ["M7", 204.460, 16.000], ["M7", 204.460, 18.000], ["M7", 210.016, 4.000], ["M7", 210.016, 6.000], ["M7", 210.016, 8.000], ["M7", 210.016, 10.000], ["M7", 210.016, 12.000], ["M7", 210.016, 14.000], ["M7", 210.016, 16.000], ["M7", 210.016, 18.000], ["M7", 215.572, 4.000], ["M7", 215.572, 6.000], ["M7", 215.572, 8.000], ["M7", 215.572, 10.000], ["M7", 215.572, 12.000], ["M7", 215.572, 14.000], ["M7", 215.572, 16.000], ["M7", 215.572, 18.000], ["M7", 204.460, 52.000], ["M7", 204.460, 54.000], ["M7", 204.460, 56.000], ["M7", 204.460, 58.000], ["M7", 204.460, 60.000], ["M7", 204.460, 62.000], ["M7", 204.460, 64.000], ["M7", 204.460, 66.000], ["M7", 204.460, 68.000], ["M7", 210.016, 52.000], ["M7", 210.016, 54.000], ["M7", 210.016, 56.000], ["M7", 210.016, 58.000], ["M7", 210.016, 60.000], ["M7", 210.016, 62.000], ["M7", 210.016, 64.000], ["M7", 210.016, 66.000], ["M7", 210.016, 68.000], ["M7", 215.572, 52.000], ["M7", 215.572, 54.000], ["M7", 215.572, 56.000], ["M7", 215.572, 58.000], ["M7", 215.572, 60.000], ["M7", 215.572, 62.000], ["M7", 215.572, 64.000], ["M7", 215.572, 66.000], ["M7", 215.572, 68.000], ["M7", 204.460, 102.000], ["M7", 204.460, 104.000], ["M7", 204.460, 106.000], ["M7", 204.460, 108.000], ["M7", 204.460, 110.000], ["M7", 204.460, 112.000], ["M7", 204.460, 114.000], ["M7", 204.460, 116.000], ["M7", 204.460, 118.000], ["M7", 210.016, 102.000], ["M7", 210.016, 104.000], ["M7", 210.016, 106.000], ["M7", 210.016, 108.000], ["M7", 210.016, 110.000], ["M7", 210.016, 112.000], ["M7", 210.016, 114.000], ["M7", 210.016, 116.000], ["M7", 210.016, 118.000], ["M7", 215.572, 102.000], ["M7", 215.572, 104.000], ["M7", 215.572, 106.000], ["M7", 215.572, 108.000], ["M7", 215.572, 110.000], ["M7", 215.572, 112.000], ["M7", 215.572, 114.000], ["M7", 215.572, 116.000], ["M7", 215.572, 118.000], ["M7", 204.460, 152.000], ["M7", 204.460, 154.000], ["M7", 204.460, 156.000], ["M7", 204.460, 158.000], ["M7", 204.460, 160.000], ["M7", 204.460, 162.000], ["M7", 204.460, 164.000], ["M7", 204.460, 166.000], ["M7", 204.460, 168.000], ["M7", 210.016, 152.000], ["M7", 210.016, 154.000], ["M7", 210.016, 156.000], ["M7", 210.016, 158.000], ["M7", 210.016, 160.000], ["M7", 210.016, 162.000], ["M7", 210.016, 164.000], ["M7", 210.016, 166.000], ["M7", 210.016, 168.000], ["M7", 215.572, 152.000], ["M7", 215.572, 154.000], ["M7", 215.572, 156.000], ["M7", 215.572, 158.000], ["M7", 215.572, 160.000], ["M7", 215.572, 162.000], ["M7", 215.572, 164.000], ["M7", 215.572, 166.000], ["M7", 215.572, 168.000], ["M7", 254.464, 4.000], ["M7", 254.464, 6.000], ["M7", 254.464, 8.000], ["M7", 254.464, 10.000], ["M7", 254.464, 12.000], ["M7", 254.464, 14.000], ["M7", 254.464, 16.000], ["M7", 254.464, 18.000], ["M7", 260.020, 4.000], ["M7", 260.020, 6.000], ["M7", 260.020, 8.000], ["M7", 260.020, 10.000], ["M7", 260.020, 12.000], ["M7", 260.020, 14.000], ["M7", 260.020, 16.000], ["M7", 260.020, 18.000], ["M7", 265.576, 4.000], ["M7", 265.576, 6.000], ["M7", 265.576, 8.000], ["M7", 265.576, 10.000], ["M7", 265.576, 12.000], ["M7", 265.576, 14.000], ["M7", 265.576, 16.000], ["M7", 265.576, 18.000], ["M7", 254.464, 52.000], ["M7", 254.464, 54.000], ["M7", 254.464, 56.000], ["M7", 254.464, 58.000], ["M7", 254.464, 60.000], ["M7", 254.464, 62.000], ["M7", 254.464, 64.000], ["M7", 254.464, 66.000], ["M7", 254.464, 68.000], ["M7", 260.020, 52.000], ["M7", 260.020, 54.000], ["M7", 260.020, 56.000], ["M7", 260.020, 58.000], ["M7", 260.020, 60.000], ["M7", 260.020, 62.000], ["M7", 260.020, 64.000], ["M7", 260.020, 66.000], ["M7", 260.020, 68.000], ["M7", 265.576, 52.000], ["M7", 265.576, 54.000], ["M7", 265.576, 56.000], ["M7", 265.576, 58.000], ["M7", 265.576, 60.000], ["M7", 265.576, 62.000], ["M7", 265.576, 64.000], ["M7", 265.576, 66.000], ["M7", 265.576, 68.000], ["M7", 254.464, 102.000], ["M7", 254.464, 104.000], ["M7", 254.464, 106.000], ["M7", 254.464, 108.000], ["M7", 254.464, 110.000], ["M7", 254.464, 112.000], ["M7", 254.464, 114.000], ["M7", 254.464, 116.000], ["M7", 254.464, 118.000], ["M7", 260.020, 102.000], ["M7", 260.020, 104.000], ["M7", 260.020, 106.000], ["M7", 260.020, 108.000], ["M7", 260.020, 110.000], ["M7", 260.020, 112.000], ["M7", 260.020, 114.000], ["M7", 260.020, 116.000], ["M7", 260.020, 118.000], ["M7", 265.576, 102.000], ["M7", 265.576, 104.000], ["M7", 265.576, 106.000], ["M7", 265.576, 108.000], ["M7", 265.576, 110.000], ["M7", 265.576, 112.000], ["M7", 265.576, 114.000], ["M7", 265.576, 116.000], ["M7", 265.576, 118.000], ["M7", 254.464, 152.000], ["M7", 254.464, 154.000], ["M7", 254.464, 156.000], ["M7", 254.464, 158.000], ["M7", 254.464, 160.000], ["M7", 254.464, 162.000], ["M7", 254.464, 164.000], ["M7", 254.464, 166.000], ["M7", 254.464, 168.000], ["M7", 260.020, 152.000], ["M7", 260.020, 154.000], ["M7", 260.020, 156.000], ["M7", 260.020, 158.000], ["M7", 260.020, 160.000], ["M7", 260.020, 162.000], ["M7", 260.020, 164.000], ["M7", 260.020, 166.000], ["M7", 260.020, 168.000], ["M7", 265.576, 152.000], ["M7", 265.576, 154.000], ["M7", 265.576, 156.000], ["M7", 265.576, 158.000], ["M7", 265.576, 160.000], ["M7", 265.576, 162.000], ["M7", 265.576, 164.000], ["M7", 265.576, 166.000], ["M7", 265.576, 168.000]]
sources.VSS = [["M7", 29.445, 27.000], ["M7", 29.445, 29.000], ["M7", 29.445, 31.000], ["M7", 29.445, 33.000], ["M7", 29.445, 35.000], ["M7", 29.445, 37.000], ["M7", 29.445, 39.000], ["M7", 29.445, 41.000], ["M7", 29.445, 43.000], ["M7", 35.001, 27.000], ["M7", 35.001, 29.000], ["M7", 35.001, 31.000], ["M7", 35.001, 33.000], ["M7", 35.001, 35.000], ["M7", 35.001, 37.000], ["M7", 35.001, 39.000], ["M7", 35.001, 41.000], ["M7", 35.001, 43.000], ["M7", 40.557, 27.000], ["M7", 40.557, 29.000], ["M7", 40.557, 31.000], ["M7", 40.557, 33.000], ["M7", 40.557, 35.000], ["M7", 40.557, 37.000], ["M7", 40.557, 39.000], ["M7", 40.557, 41.000], ["M7", 40.557, 43.000], ["M7", 29.445, 77.000], ["M7", 29.445, 79.000], ["M7", 29.445, 81.000], ["M7", 29.445, 83.000], ["M7", 29.445, 85.000], ["M7", 29.445, 87.000], ["M7", 29.445, 89.000], ["M7", 29.445, 91.000], ["M7", 29.445, 93.000], ["M7", 35.001, 77.000], ["M7", 35.001, 79.000], ["M7", 35.001, 81.000], ["M7", 35.001, 83.000], ["M7", 35.001, 85.000], ["M7", 35.001, 87.000], ["M7", 35.001, 89.000], ["M7", 35.001, 91.000], ["M7", 35.001, 93.000], ["M7", 40.557, 77.000], ["M7", 40.557, 79.000], ["M7", 40.557, 81.000], ["M7", 40.557, 83.000], ["M7", 40.557, 85.000], ["M7", 40.557, 87.000], ["M7", 40.557, 89.000], ["M7", 40.557, 91.000], ["M7", 40.557, 93.000], ["M7", 29.445, 127.000], ["M7", 29.445, 129.000], ["M7", 29.445, 131.000], ["M7", 29.445, 133.000], ["M7", 29.445, 135.000], ["M7", 29.445, 137.000], ["M7", 29.445, 139.000], ["M7", 29.445, 141.000], ["M7", 29.445, 143.000], ["M7", 35.001, 127.000], ["M7", 35.001, 129.000], ["M7", 35.001, 131.000], ["M7", 35.001, 133.000], ["M7", 35.001, 135.000], ["M7", 35.001, 137.000], ["M7", 35.001, 139.000], ["M7", 35.001, 141.000], ["M7", 35.001, 143.000], ["M7", 40.557, 127.000], ["M7", 40.557, 129.000], ["M7", 40.557, 131.000], ["M7", 40.557, 133.000], ["M7", 40.557, 135.000], ["M7", 40.557, 137.000], ["M7", 40.557, 139.000], ["M7", 40.557, 141.000], ["M7", 40.557, 143.000], ["M7", 79.449, 27.000], ["M7", 79.449, 29.000], ["M7", 79.449, 31.000], ["M7", 79.449, 33.000], ["M7", 79.449, 35.000], ["M7", 79.449, 37.000], ["M7", 79.449, 39.000], ["M7", 79.449, 41.000], ["M7", 79.449, 43.000], ["M7", 85.005, 27.000], ["M7", 85.005, 29.000], ["M7", 85.005, 31.000], ["M7", 85.005, 33.000], ["M7", 85.005, 35.000], ["M7", 85.005, 37.000], ["M7", 85.005, 39.000], ["M7", 85.005, 41.000], ["M7", 85.005, 43.000], ["M7", 90.561, 27.000], ["M7", 90.561, 29.000], ["M7", 90.561, 31.000], ["M7", 90.561, 33.000], ["M7", 90.561, 35.000], ["M7", 90.561, 37.000], ["M7", 90.561, 39.000], ["M7", 90.561, 41.000], ["M7", 90.561, 43.000], ["M7", 79.449, 77.000], ["M7", 79.449, 79.000], ["M7", 79.449, 81.000], ["M7", 79.449, 83.000], ["M7", 79.449, 85.000], ["M7", 79.449, 87.000], ["M7", 79.449, 89.000], ["M7", 79.449, 91.000], ["M7", 79.449, 93.000], ["M7", 85.005, 77.000], ["M7", 85.005, 79.000], ["M7", 85.005, 81.000], ["M7", 85.005, 83.000], ["M7", 85.005, 85.000], ["M7", 85.005, 87.000], ["M7", 85.005, 89.000], ["M7", 85.005, 91.000], ["M7", 85.005, 93.000], ["M7", 90.561, 77.000], ["M7", 90.561, 79.000], ["M7", 90.561, 81.000], ["M7", 90.561, 83.000], ["M7", 90.561, 85.000], ["M7", 90.561, 87.000], ["M7", 90.561, 89.000], ["M7", 90.561, 91.000], ["M7", 90.561, 93.000], ["M7", 79.449, 127.000], ["M7", 79.449, 129.000], ["M7", 79.449, 131.000], ["M7", 79.449, 133.000], ["M7", 79.449, 135.000], ["M7", 79.449, 137.000], ["M7", 79.449, 139.000], ["M7", 79.449, 141.000], ["M7", 79.449, 143.000], ["M7", 85.005, 127.000], ["M7", 85.005, 129.000], ["M7", 85.005, 131.000], ["M7", 85.005, 133.000], ["M7", 85.005, 135.000], ["M7", 85.005, 137.000], ["M7", 85.005, 139.000], ["M7", 85.005, 141.000], ["M7", 85.005, 143.000], ["M7", 90.561, 127.000], ["M7", 90.561, 129.000], ["M7", 90.561, 131.000], ["M7", 90.561, 133.000], ["M7", 90.561, 135.000], ["M7", 90.561, 137.000], ["M7", 90.561, 139.000], ["M7", 90.561, 141.000], ["M7", 90.561, 143.000], ["M7", 129.453, 27.000], ["M7", 129.453, 29.000], ["M7", 129.453, 31.000], ["M7", 129.453, 33.000], ["M7", 129.453, 35.000], ["M7", 129.453, 37.000], ["M7", 129.453, 39.000], ["M7", 129.453, 41.000], ["M7", 129.453, 43.000], ["M7", 135.009, 27.000], ["M7", 135.009, 29.000], ["M7", 135.009, 31.000], ["M7", 135.009, 33.000], ["M7", 135.009, 35.000], ["M7", 135.009, 37.000], ["M7", 135.009, 39.000], ["M7", 135.009, 41.000], ["M7", 135.009, 43.000], ["M7", 140.565, 27.000], ["M7", 140.565, 29.000], ["M7", 140.565, 31.000], ["M7", 140.565, 33.000], ["M7", 140.565, 35.000], ["M7", 140.565, 37.000], ["M7", 140.565, 39.000], ["M7", 140.565, 41.000], ["M7", 140.565, 43.000], ["M7", 129.453, 77.000], ["M7", 129.453, 79.000], ["M7", 129.453, 81.000], ["M7", 129.453, 83.000], ["M7", 129.453, 85.000], ["M7", 129.453, 87.000], ["M7", 129.453, 89.000], ["M7", 129.453, 91.000], ["M7", 129.453, 93.000], ["M7", 135.009, 77.000], ["M7", 135.009, 79.000], ["M7", 135.009, 81.000], ["M7", 135.009, 83.000], ["M7", 135.009, 85.000], ["M7", 135.009, 87.000], ["M7", 135.009, 89.000], ["M7", 135.009, 91.000], ["M7", 135.009, 93.000], ["M7", 140.565, 77.000], ["M7", 140.565, 79.000], ["M7", 140.565, 81.000], ["M7", 140.565, 83.000], ["M7", 140.565, 85.000], ["M7", 140.565, 87.000], ["M7", 140.565, 89.000], ["M7", 140.565, 91.000], ["M7", 140.565, 93.000], ["M7", 129.453, 127.000], ["M7", 129.453, 129.000], ["M7", 129.453, 131.000], ["M7", 129.453, 133.000], ["M7", 129.453, 135.000], ["M7", 129.453, 137.000], ["M7", 129.453, 139.000], ["M7", 129.453, 141.000], ["M7", 129.453, 143.000], ["M7", 135.009, 127.000], ["M7", 135.009, 129.000], ["M7", 135.009, 131.000], ["M7", 135.009, 133.000], ["M7", 135.009, 135.000], ["M7", 135.009, 137.000], ["M7", 135.009, 139.000], ["M7", 135.009, 141.000], ["M7", 135.009, 143.000], ["M7", 140.565, 127.000], ["M7", 140.565, 129.000], ["M7", 140.565, 131.000], ["M7", 140.565, 133.000], ["M7", 140.565, 135.000], ["M7", 140.565, 137.000], ["M7", 140.565, 139.000], ["M7", 140.565, 141.000], ["M7", 140.565, 143.000], ["M7", 179.457, 27.000], ["M7", 179.457, 29.000], ["M7", 179.457, 31.000], ["M7", 179.457, 33.000], ["M7", 179.457, 35.000], ["M7", 179.457, 37.000], ["M7", 179.457, 39.000], ["M7", 179.457, 41.000], ["M7", 179.457, 43.000], ["M7", 185.013, 27.000], ["M7", 185.013, 29.000], ["M7", 185.013, 31.000], ["M7", 185.013, 33.000], ["M7", 185.013, 35.000], ["M7", 185.013, 37.000], ["M7", 185.013, 39.000], ["M7", 185.013, 41.000], ["M7", 185.013, 43.000], ["M7", 190.569, 27.000], ["M7", 190.569, 29.000], ["M7", 190.569, 31.000], ["M7", 190.569, 33.000], ["M7", 190.569, 35.000], ["M7", 190.569, 37.000], ["M7", 190.569, 39.000], ["M7", 190.569, 41.000], ["M7", 190.569, 43.000], ["M7", 179.457, 77.000], ["M7", 179.457, 79.000], ["M7", 179.457, 81.000], ["M7", 179.457, 83.000], ["M7", 179.457, 85.000], ["M7", 179.457, 87.000], ["M7", 179.457, 89.000], ["M7", 179.457, 91.000], ["M7", 179.457, 93.000], ["M7", 185.013, 77.000], ["M7", 185.013, 79.000], ["M7", 185.013, 81.000], ["M7", 185.013, 83.000], ["M7", 185.013, 85.000], ["M7", 185.013, 87.000], ["M7", 185.013, 89.000], ["M7", 185.013, 91.000], ["M7", 185.013, 93.000], ["M7", 190.569, 77.000], ["M7", 190.569, 79.000], ["M7", 190.569, 81.000], ["M7", 190.569, 83.000], ["M7", 190.569, 85.000], ["M7", 190.569, 87.000], ["M7", 190.569, 89.000], ["M7", 190.569, 91.000], ["M7", 190.569, 93.000], ["M7", 179.457, 127.000], ["M7", 179.457, 129.000], ["M7", 179.457, 131.000], ["M7", 179.457, 133.000], ["M7", 179.457, 135.000], ["M7", 179.457, 137.000], ["M7", 179.457, 139.000], ["M7", 179.457, 141.000], ["M7", 179.457, 143.000], ["M7", 185.013, 127.000], ["M7", 185.013, 129.000], ["M7", 185.013, 131.000], ["M7", 185.013, 133.000], ["M7", 185.013, 135.000], ["M7", 185.013, 137.000], ["M7", 185.013, 139.000], ["M7", 185.013, 141.000], ["M7", 185.013, 143.000], ["M7", 190.569, 127.000], ["M7", 190.569, 129.000], ["M7", 190.569, 131.000], ["M7", 190.569, 133.000], ["M7", 190.569, 135.000], ["M7", 190.569, 137.000], ["M7", 190.569, 139.000], ["M7", 190.569, 141.000], ["M7", 190.569, 143.000], ["M7", 229.461, 27.000], ["M7", 229.461, 29.000], ["M7", 229.461, 31.000], ["M7", 229.461, 33.000], ["M7", 229.461, 35.000], ["M7", 229.461, 37.000], ["M7", 229.461, 39.000], ["M7", 229.461, 41.000], ["M7", 229.461, 43.000], ["M7", 235.017, 27.000], ["M7", 235.017, 29.000], ["M7", 235.017, 31.000], ["M7", 235.017, 33.000], ["M7", 235.017, 35.000], ["M7", 235.017, 37.000], ["M7", 235.017, 39.000], ["M7", 235.017, 41.000], ["M7", 235.017, 43.000], ["M7", 240.573, 27.000], ["M7", 240.573, 29.000], ["M7", 240.573, 31.000], ["M7", 240.573, 33.000], ["M7", 240.573, 35.000], ["M7", 240.573, 37.000], ["M7", 240.573, 39.000], ["M7", 240.573, 41.000], ["M7", 240.573, 43.000], ["M7", 229.461, 77.000], ["M7", 229.461, 79.000], ["M7", 229.461, 81.000], ["M7", 229.461, 83.000], ["M7", 229.461, 85.000], ["M7", 229.461, 87.000], ["M7", 229.461, 89.000], ["M7", 229.461, 91.000], ["M7", 229.461, 93.000], ["M7", 235.017, 77.000], ["M7", 235.017, 79.000], ["M7", 235.017, 81.000], ["M7", 235.017, 83.000], ["M7", 235.017, 85.000], ["M7", 235.017, 87.000], ["M7", 235.017, 89.000], ["M7", 235.017, 91.000], ["M7", 235.017, 93.000], ["M7", 240.573, 77.000], ["M7", 240.573, 79.000], ["M7", 240.573, 81.000], ["M7", 240.573, 83.000], ["M7", 240.573, 85.000], ["M7", 240.573, 87.000], ["M7", 240.573, 89.000], ["M7", 240.573, 91.000], ["M7", 240.573, 93.000], ["M7", 229.461, 127.000], ["M7", 229.461, 129.000], ["M7", 229.461, 131.000], ["M7", 229.461, 133.000], ["M7", 229.461, 135.000], ["M7", 229.461, 137.000], ["M7", 229.461, 139.000], ["M7", 229.461, 141.000], ["M7", 229.461, 143.000], ["M7", 235.017, 127.000], ["M7", 235.017, 129.000], ["M7", 235.017, 131.000], ["M7", 235.017, 133.000], ["M7", 235.017, 135.000], ["M7", 235.017, 137.000], ["M7", 235.017, 139.000], ["M7", 235.017, 141.000], ["M7", 235.017, 143.000], ["M7", 240.573, 127.000], ["M7", 240.573, 129.000], ["M7", 240.573, 131.000], ["M7", 240.573, 133.000], ["M7", 240.573, 135.000], ["M7", 240.573, 137.000], ["M7", 240.573, 139.000], ["M7", 240.573, 141.000], ["M7", 240.573, 143.000]]

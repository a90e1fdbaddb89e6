# layer x_um y_um, corner spacing found by the sign-off routing check on earlier ECO routes
M3 75.123 92.443
M3 115.695 90.078
M3 98.631 84.365
M3 78.579 78.905
M3 82.323 88.692
M3 115.335 92.208
M3 116.703 92.815
M3 110.655 79.710
M3 102.843 95.501
M3 106.623 89.850
M3 106.587 89.850
M2 118.861 93.285
M2 116.742 82.449
M3 113.787 92.041

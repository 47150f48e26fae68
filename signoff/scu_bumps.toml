# Written by flow/scu/bump_sources.py from the routed DEF of the top

[power]
sources.VDD = [["M9", 30.080, 5.790], ["M9", 30.080, 7.790], ["M9", 30.080, 9.790], ["M9", 30.080, 11.790], ["M9", 30.080, 13.790], ["M9", 30.080, 15.790], ["M9", 30.080, 17.790], ["M9", 24.080, 5.790], ["M9", 24.080, 7.790], ["M9", 24.080, 9.790], ["M9", 24.080, 11.790], ["M9", 24.080, 13.790], ["M9", 24.080, 15.790], ["M9", 24.080, 17.790], ["M9", 18.080, 5.790], ["M9", 18.080, 7.790], ["M9", 18.080, 9.790], ["M9", 18.080, 11.790], ["M9", 18.080, 13.790], ["M9", 18.080, 15.790], ["M9", 18.080, 17.790], ["M9", 72.080, 5.790], ["M9", 72.080, 7.790], ["M9", 72.080, 9.790], ["M9", 72.080, 11.790], ["M9", 72.080, 13.790], ["M9", 72.080, 15.790], ["M9", 72.080, 17.790], ["M9", 66.080, 5.790], ["M9", 66.080, 7.790], ["M9", 66.080, 9.790], ["M9", 66.080, 11.790], ["M9", 66.080, 13.790], ["M9", 66.080, 15.790], ["M9", 66.080, 17.790], ["M9", 60.080, 5.790], ["M9", 60.080, 7.790], ["M9", 60.080, 9.790], ["M9", 60.080, 11.790], ["M9", 60.080, 13.790], ["M9", 60.080, 15.790], ["M9", 60.080, 17.790], ["M9", 108.080, 5.790], ["M9", 108.080, 7.790], ["M9", 108.080, 9.790], ["M9", 108.080, 11.790], ["M9", 108.080, 13.790], ["M9", 108.080, 15.790], ["M9", 108.080, 17.790], ["M9", 102.080, 5.790], ["M9", 102.080, 7.790], ["M9", 102.080, 9.790], ["M9", 102.080, 11.790], ["M9", 102.080, 13.790], ["M9", 102.080, 15.790], ["M9", 102.080, 17.790], ["M9", 150.080, 5.790], ["M9", 150.080, 7.790], ["M9", 150.080, 9.790], ["M9", 150.080, 11.790], ["M9", 150.080, 13.790], ["M9", 150.080, 15.790], ["M9", 150.080, 17.790], ["M9", 144.080, 5.790], ["M9", 144.080, 7.790], ["M9", 144.080, 9.790], ["M9", 144.080, 11.790], ["M9", 144.080, 13.790], ["M9", 144.080, 15.790], ["M9", 144.080, 17.790], ["M9", 192.080, 5.790], ["M9", 192.080, 7.790], ["M9", 192.080, 9.790], ["M9", 192.080, 11.790], ["M9", 192.080, 13.790], ["M9", 192.080, 15.790], ["M9", 192.080, 17.790], ["M9", 186.080, 5.790], ["M9", 186.080, 7.790], ["M9", 186.080, 9.790], ["M9", 186.080, 11.790], ["M9", 186.080, 13.790], ["M9", 186.080, 15.790], ["M9", 186.080, 17.790], ["M9", 180.080, 5.790], ["M9", 180.080, 7.790], ["M9", 180.080, 9.790], ["M9", 180.080, 11.790], ["M9", 180.080, 13.790], ["M9", 180.080, 15.790], ["M9", 180.080, 17.790], ["M9", 234.080, 5.790], ["M9", 234.080, 7.790], ["M9", 234.080, 9.790], ["M9", 234.080, 11.790], ["M9", 234.080, 13.790], ["M9", 234.080, 15.790], ["M9", 234.080, 17.790], ["M9", 228.080, 5.790], ["M9", 228.080, 7.790], ["M9", 228.080, 9.790], ["M9", 228.080, 11.790], ["M9", 228.080, 13.790], ["M9", 228.080, 15.790], ["M9", 228.080, 17.790], ["M9", 222.080, 5.790], ["M9", 222.080, 7.790], ["M9", 222.080, 9.790], ["M9", 222.080, 11.790], ["M9", 222.080, 13.790], ["M9", 222.080, 15.790], ["M9", 222.080, 17.790], ["M9", 270.080, 5.790], ["M9", 270.080, 7.790], ["M9", 270.080, 9.790], ["M9", 270.080, 11.790], ["M9", 270.080, 13.790], ["M9", 270.080, 15.790], ["M9", 270.080, 17.790], ["M9", 264.080, 5.790], ["M9", 264.080, 7.790], ["M9", 264.080, 9.790], ["M9", 264.080, 11.790], ["M9", 264.080, 13.790], ["M9", 264.080, 15.790], ["M9", 264.080, 17.790], ["M9", 30.080, 44.290], ["M9", 30.080, 46.290], ["M9", 30.080, 48.290], ["M9", 30.080, 50.290], ["M9", 30.080, 52.290], ["M9", 30.080, 54.290], ["M9", 30.080, 56.290], ["M9", 30.080, 58.290], ["M9", 24.080, 44.290], ["M9", 24.080, 46.290], ["M9", 24.080, 48.290], ["M9", 24.080, 50.290], ["M9", 24.080, 52.290], ["M9", 24.080, 54.290], ["M9", 24.080, 56.290], ["M9", 24.080, 58.290], ["M9", 18.080, 44.290], ["M9", 18.080, 46.290], ["M9", 18.080, 48.290], ["M9", 18.080, 50.290], ["M9", 18.080, 52.290], ["M9", 18.080, 54.290], ["M9", 18.080, 56.290], ["M9", 18.080, 58.290], ["M9", 72.080, 44.290], ["M9", 72.080, 46.290], ["M9", 72.080, 48.290], ["M9", 72.080, 50.290], ["M9", 72.080, 52.290], ["M9", 72.080, 54.290], ["M9", 72.080, 56.290], ["M9", 72.080, 58.290], ["M9", 66.080, 44.290], ["M9", 66.080, 46.290], ["M9", 66.080, 48.290], ["M9", 66.080, 50.290], ["M9", 66.080, 52.290], ["M9", 66.080, 54.290], ["M9", 66.080, 56.290], ["M9", 66.080, 58.290], ["M9", 60.080, 44.290], ["M9", 60.080, 46.290], ["M9", 60.080, 48.290], ["M9", 60.080, 50.290], ["M9", 60.080, 52.290], ["M9", 60.080, 54.290], ["M9", 60.080, 56.290], ["M9", 60.080, 58.290], ["M9", 108.080, 44.290], ["M9", 108.080, 46.290], ["M9", 108.080, 48.290], ["M9", 108.080, 50.290], ["M9", 108.080, 52.290], ["M9", 108.080, 54.290], ["M9", 108.080, 56.290], ["M9", 108.080, 58.290], ["M9", 102.080, 44.290], ["M9", 102.080, 46.290], ["M9", 102.080, 48.290], ["M9", 102.080, 50.290], ["M9", 102.080, 52.290], ["M9", 102.080, 54.290], ["M9", 102.080, 56.290], ["M9", 102.080, 58.290], ["M9", 150.080, 44.290], ["M9", 150.080, 46.290], ["M9", 150.080, 48.290], ["M9", 150.080, 50.290], ["M9", 150.080, 52.290], ["M9", 150.080, 54.290], ["M9", 150.080, 56.290], ["M9", 150.080, 58.290], ["M9", 144.080, 44.290], ["M9", 144.080, 46.290], ["M9", 144.080, 48.290], ["M9", 144.080, 50.290], ["M9", 144.080, 52.290], ["M9", 144.080, 54.290], ["M9", 144.080, 56.290], ["M9", 144.080, 58.290], ["M9", 192.080, 44.290], ["M9", 192.080, 46.290], ["M9", 192.080, 48.290], ["M9", 192.080, 50.290], ["M9", 192.080, 52.290], ["M9", 192.080, 54.290], ["M9", 192.080, 56.290], ["M9", 192.080, 58.290], ["M9", 186.080, 44.290], ["M9", 186.080, 46.290], ["M9", 186.080, 48.290], ["M9", 186.080, 50.290], ["M9", 186.080, 52.290], ["M9", 186.080, 54.290], ["M9", 186.080, 56.290], ["M9", 186.080, 58.290], ["M9", 180.080, 44.290], ["M9", 180.080, 46.290], ["M9", 180.080, 48.290], ["M9", 180.080, 50.290], ["M9", 180.080, 52.290], ["M9", 180.080, 54.290], ["M9", 180.080, 56.290], ["M9", 180.080, 58.290], ["M9", 234.080, 44.290], ["M9", 234.080, 46.290], ["M9", 234.080, 48.290], ["M9", 234.080, 50.290], ["M9", 234.080, 52.290], ["M9", 234.080, 54.290], ["M9", 234.080, 56.290], ["M9", 234.080, 58.290], ["M9", 228.080, 44.290], ["M9", 228.080, 46.290], ["M9", 228.080, 48.290], ["M9", 228.080, 50.290], ["M9", 228.080, 52.290], ["M9", 228.080, 54.290], ["M9", 228.080, 56.290], ["M9", 228.080, 58.290], ["M9", 222.080, 44.290], ["M9", 222.080, 46.290], ["M9", 222.080, 48.290], ["M9", 222.080, 50.290], ["M9", 222.080, 52.290], ["M9", 222.080, 54.290], ["M9", 222.080, 56.290], ["M9", 222.080, 58.290], ["M9", 270.080, 44.290], ["M9", 270.080, 46.290], ["M9", 270.080, 48.290], ["M9", 270.080, 50.290], ["M9", 270.080, 52.290], ["M9", 270.080, 54.290], ["M9", 270.080, 56.290], ["M9", 270.080, 58.290], ["M9", 264.080, 44.290], ["M9", 264.080, 46.290], ["M9", 264.080, 48.290], ["M9", 264.080, 50.290], ["M9", 264.080, 52.290], ["M9", 264.080, 54.290], ["M9", 264.080, 56.290], ["M9", 264.080, 58.290], ["M9", 30.080, 84.790], ["M9", 30.080, 86.790], ["M9", 30.080, 88.790], ["M9", 30.080, 90.790], ["M9", 30.080, 92.790], ["M9", 30.080, 94.790], ["M9", 30.080, 96.790], ["M9", 30.080, 98.790], ["M9", 24.080, 84.790], ["M9", 24.080, 86.790], ["M9", 24.080, 88.790], ["M9", 24.080, 90.790], ["M9", 24.080, 92.790], ["M9", 24.080, 94.790], ["M9", 24.080, 96.790], ["M9", 24.080, 98.790], ["M9", 18.080, 84.790], ["M9", 18.080, 86.790], ["M9", 18.080, 88.790], ["M9", 18.080, 90.790], ["M9", 18.080, 92.790], ["M9", 18.080, 94.790], ["M9", 18.080, 96.790], ["M9", 18.080, 98.790], ["M9", 72.080, 84.790], ["M9", 72.080, 86.790], ["M9", 72.080, 88.790], ["M9", 72.080, 90.790], ["M9", 72.080, 92.790], ["M9", 72.080, 94.790], ["M9", 72.080, 96.790], ["M9", 72.080, 98.790], ["M9", 66.080, 84.790], ["M9", 66.080, 86.790], ["M9", 66.080, 88.790], ["M9", 66.080, 90.790], ["M9", 66.080, 92.790], ["M9", 66.080, 94.790], ["M9", 66.080, 96.790], ["M9", 66.080, 98.790], ["M9", 60.080, 84.790], ["M9", 60.080, 86.790], ["M9", 60.080, 88.790], ["M9", 60.080, 90.790], ["M9", 60.080, 92.790], ["M9", 60.080, 94.790], ["M9", 60.080, 96.790], ["M9", 60.080, 98.790], ["M9", 108.080, 84.790], ["M9", 108.080, 86.790], ["M9", 108.080, 88.790], ["M9", 108.080, 90.790], ["M9", 108.080, 92.790], ["M9", 108.080, 94.790], ["M9", 108.080, 96.790], ["M9", 108.080, 98.790], ["M9", 102.080, 84.790], ["M9", 102.080, 86.790], ["M9", 102.080, 88.790], ["M9", 102.080, 90.790], ["M9", 102.080, 92.790], ["M9", 102.080, 94.790], ["M9", 102.080, 96.790], ["M9", 102.080, 98.790], ["M9", 150.080, 84.790], ["M9", 150.080, 86.790], ["M9", 150.080, 88.790], ["M9", 150.080, 90.790], ["M9", 150.080, 92.790], ["M9", 150.080, 94.790], ["M9", 150.080, 96.790], ["M9", 150.080, 98.790], ["M9", 144.080, 84.790], ["M9", 144.080, 86.790], ["M9", 144.080, 88.790], ["M9", 144.080, 90.790], ["M9", 144.080, 92.790], ["M9", 144.080, 94.790], ["M9", 144.080, 96.790], ["M9", 144.080, 98.790], ["M9", 192.080, 84.790], ["M9", 192.080, 86.790], ["M9", 192.080, 88.790], ["M9", 192.080, 90.790], ["M9", 192.080, 92.790], ["M9", 192.080, 94.790], ["M9", 192.080, 96.790], ["M9", 192.080, 98.790], ["M9", 186.080, 84.790], ["M9", 186.080, 86.790], ["M9", 186.080, 88.790], ["M9", 186.080, 90.790], ["M9", 186.080, 92.790], ["M9", 186.080, 94.790], ["M9", 186.080, 96.790], ["M9", 186.080, 98.790], ["M9", 180.080, 84.790], ["M9", 180.080, 86.790], ["M9", 180.080, 88.790], ["M9", 180.080, 90.790], ["M9", 180.080, 92.790], ["M9", 180.080, 94.790], ["M9", 180.080, 96.790], ["M9", 180.080, 98.790], ["M9", 234.080, 84.790], ["M9", 234.080, 86.790], ["M9", 234.080, 88.790], ["M9", 234.080, 90.790], ["M9", 234.080, 92.790], ["M9", 234.080, 94.790], ["M9", 234.080, 96.790], ["M9", 234.080, 98.790], ["M9", 228.080, 84.790], ["M9", 228.080, 86.790], ["M9", 228.080, 88.790], ["M9", 228.080, 90.790], ["M9", 228.080, 92.790], ["M9", 228.080, 94.790], ["M9", 228.080, 96.790], ["M9", 228.080, 98.790], ["M9", 222.080, 84.790], ["M9", 222.080, 86.790], ["M9", 222.080, 88.790], ["M9", 222.080, 90.790], ["M9", 222.080, 92.790], ["M9", 222.080, 94.790], ["M9", 222.080, 96.790], ["M9", 222.080, 98.790], ["M9", 270.080, 84.790], ["M9", 270.080, 86.790], ["M9", 270.080, 88.790], ["M9", 270.080, 90.790], ["M9", 270.080, 92.790], ["M9", 270.080, 94.790], ["M9", 270.080, 96.790], ["M9", 270.080, 98.790], ["M9", 264.080, 84.790], ["M9", 264.080, 86.790], ["M9", 264.080, 88.790], ["M9", 264.080, 90.790], ["M9", 264.080, 92.790], ["M9", 264.080, 94.790], ["M9", 264.080, 96.790], ["M9", 264.080, 98.790], ["M9", 30.080, 125.290], ["M9", 30.080, 127.290], ["M9", 30.080, 129.290], ["M9", 30.080, 131.290], ["M9", 30.080, 133.290], ["M9", 30.080, 135.290], ["M9", 30.080, 137.290], ["M9", 30.080, 139.290], ["M9", 24.080, 125.290], ["M9", 24.080, 127.290], ["M9", 24.080, 129.290], ["M9", 24.080, 131.290], ["M9", 24.080, 133.290], ["M9", 24.080, 135.290], ["M9", 24.080, 137.290], ["M9", 24.080, 139.290], ["M9", 18.080, 125.290], ["M9", 18.080, 127.290], ["M9", 18.080, 129.290], ["M9", 18.080, 131.290], ["M9", 18.080, 133.290], ["M9", 18.080, 135.290], ["M9", 18.080, 137.290], ["M9", 18.080, 139.290], ["M9", 72.080, 125.290], ["M9", 72.080, 127.290], ["M9", 72.080, 129.290], ["M9", 72.080, 131.290], ["M9", 72.080, 133.290], ["M9", 72.080, 135.290], ["M9", 72.080, 137.290], ["M9", 72.080, 139.290], ["M9", 66.080, 125.290], ["M9", 66.080, 127.290], ["M9", 66.080, 129.290], ["M9", 66.080, 131.290], ["M9", 66.080, 133.290], ["M9", 66.080, 135.290], ["M9", 66.080, 137.290], ["M9", 66.080, 139.290], ["M9", 60.080, 125.290], ["M9", 60.080, 127.290], ["M9", 60.080, 129.290], ["M9", 60.080, 131.290], ["M9", 60.080, 133.290], ["M9", 60.080, 135.290], ["M9", 60.080, 137.290], ["M9", 60.080, 139.290], ["M9", 108.080, 125.290], ["M9", 108.080, 127.290], ["M9", 108.080, 129.290], ["M9", 108.080, 131.290], ["M9", 108.080, 133.290], ["M9", 108.080, 135.290], ["M9", 108.080, 137.290], ["M9", 108.080, 139.290], ["M9", 102.080, 125.290], ["M9", 102.080, 127.290], ["M9", 102.080, 129.290], ["M9", 102.080, 131.290], ["M9", 102.080, 133.290], ["M9", 102.080, 135.290], ["M9", 102.080, 137.290], ["M9", 102.080, 139.290], ["M9", 150.080, 125.290], ["M9", 150.080, 127.290], ["M9", 150.080, 129.290], ["M9", 150.080, 131.290], ["M9", 150.080, 133.290], ["M9", 150.080, 135.290], ["M9", 150.080, 137.290], ["M9", 150.080, 139.290], ["M9", 144.080, 125.290], ["M9", 144.080, 127.290], ["M9", 144.080, 129.290], ["M9", 144.080, 131.290], ["M9", 144.080, 133.290], ["M9", 144.080, 135.290], ["M9", 144.080, 137.290], ["M9", 144.080, 139.290], ["M9", 192.080, 125.290], ["M9", 192.080, 127.290], ["M9", 192.080, 129.290], ["M9", 192.080, 131.290], ["M9", 192.080, 133.290], ["M9", 192.080, 135.290], ["M9", 192.080, 137.290], ["M9", 192.080, 139.290], ["M9", 186.080, 125.290], ["M9", 186.080, 127.290], ["M9", 186.080, 129.290], ["M9", 186.080, 131.290], ["M9", 186.080, 133.290], ["M9", 186.080, 135.290], ["M9", 186.080, 137.290], ["M9", 186.080, 139.290], ["M9", 180.080, 125.290], ["M9", 180.080, 127.290], ["M9", 180.080, 129.290], ["M9", 180.080, 131.290], ["M9", 180.080, 133.290], ["M9", 180.080, 135.290], ["M9", 180.080, 137.290], ["M9", 180.080, 139.290], ["M9", 234.080, 125.290], ["M9", 234.080, 127.290], ["M9", 234.080, 129.290], ["M9", 234.080, 131.290], ["M9", 234.080, 133.290], ["M9", 234.080, 135.290], ["M9", 234.080, 137.290], ["M9", 234.080, 139.290], ["M9", 228.080, 125.290], ["M9", 228.080, 127.290], ["M9", 228.080, 129.290], ["M9", 228.080, 131.290], ["M9", 228.080, 133.290], ["M9", 228.080, 135.290], ["M9", 228.080, 137.290], ["M9", 228.080, 139.290], ["M9", 222.080, 125.290], ["M9", 222.080, 127.290], ["M9", 222.080, 129.290], ["M9", 222.080, 131.290], ["M9", 222.080, 133.290], ["M9", 222.080, 135.290], ["M9", 222.080, 137.290], ["M9", 222.080, 139.290], ["M9", 270.080, 125.290], ["M9", 270.080, 127.290], ["M9", 270.080, 129.290], ["M9", 270.080, 131.290], ["M9", 270.080, 133.290], ["M9", 270.080, 135.290], ["M9", 270.080, 137.290], ["M9", 270.080, 139.290], ["M9", 264.080, 125.290], ["M9", 264.080, 127.290], ["M9", 264.080, 129.290], ["M9", 264.080, 131.290], ["M9", 264.080, 133.290], ["M9", 264.080, 135.290], ["M9", 264.080, 137.290], ["M9", 264.080, 139.290], ["M9", 30.080, 165.790], ["M9", 30.080, 167.790], ["M9", 30.080, 169.790], ["M9", 30.080, 171.790], ["M9", 30.080, 173.790], ["M9", 30.080, 175.790], ["M9", 30.080, 177.790], ["M9", 30.080, 179.790], ["M9", 24.080, 165.790], ["M9", 24.080, 167.790], ["M9", 24.080, 169.790], ["M9", 24.080, 171.790], ["M9", 24.080, 173.790], ["M9", 24.080, 175.790], ["M9", 24.080, 177.790], ["M9", 24.080, 179.790], ["M9", 18.080, 165.790], ["M9", 18.080, 167.790], ["M9", 18.080, 169.790], ["M9", 18.080, 171.790], ["M9", 18.080, 173.790], ["M9", 18.080, 175.790], ["M9", 18.080, 177.790], ["M9", 18.080, 179.790], ["M9", 72.080, 165.790], ["M9", 72.080, 167.790], ["M9", 72.080, 169.790], ["M9", 72.080, 171.790], ["M9", 72.080, 173.790], ["M9", 72.080, 175.790], ["M9", 72.080, 177.790], ["M9", 72.080, 179.790], ["M9", 66.080, 165.790], ["M9", 66.080, 167.790], ["M9", 66.080, 169.790], ["M9", 66.080, 171.790], ["M9", 66.080, 173.790], ["M9", 66.080, 175.790], ["M9", 66.080, 177.790], ["M9", 66.080, 179.790], ["M9", 60.080, 165.790], ["M9", 60.080, 167.790], ["M9", 60.080, 169.790], ["M9", 60.080, 171.790], ["M9", 60.080, 173.790], ["M9", 60.080, 175.790], ["M9", 60.080, 177.790], ["M9", 60.080, 179.790], ["M9", 108.080, 165.790], ["M9", 108.080, 167.790], ["M9", 108.080, 169.790], ["M9", 108.080, 171.790], ["M9", 108.080, 173.790], ["M9", 108.080, 175.790], ["M9", 108.080, 177.790], ["M9", 108.080, 179.790], ["M9", 102.080, 165.790], ["M9", 102.080, 167.790], ["M9", 102.080, 169.790], ["M9", 102.080, 171.790], ["M9", 102.080, 173.790], ["M9", 102.080, 175.790], ["M9", 102.080, 177.790], ["M9", 102.080, 179.790], ["M9", 150.080, 165.790], ["M9", 150.080, 167.790], ["M9", 150.080, 169.790], ["M9", 150.080, 171.790], ["M9", 150.080, 173.790], ["M9", 150.080, 175.790], ["M9", 150.080, 177.790], ["M9", 150.080, 179.790], ["M9", 144.080, 165.790], ["M9", 144.080, 167.790], ["M9", 144.080, 169.790], ["M9", 144.080, 171.790], ["M9", 144.080, 173.790], ["M9", 144.080, 175.790], ["M9", 144.080, 177.790], ["M9", 144.080, 179.790], ["M9", 192.080, 165.790], ["M9", 192.080, 167.790], ["M9", 192.080, 169.790], ["M9", 192.080, 171.790], ["M9", 192.080, 173.790], ["M9", 192.080, 175.790], ["M9", 192.080, 177.790], ["M9", 192.080, 179.790], ["M9", 186.080, 165.790], ["M9", 186.080, 167.790], ["M9", 186.080, 169.790], ["M9", 186.080, 171.790], ["M9", 186.080, 173.790], ["M9", 186.080, 175.790], ["M9", 186.080, 177.790], ["M9", 186.080, 179.790], ["M9", 180.080, 165.790], ["M9", 180.080, 167.790], ["M9", 180.080, 169.790], ["M9", 180.080, 171.790], ["M9", 180.080, 173.790], ["M9", 180.080, 175.790], ["M9", 180.080, 177.790], ["M9", 180.080, 179.790], ["M9", 234.080, 165.790], ["M9", 234.080, 167.790], ["M9", 234.080, 169.790], ["M9", 234.080, 171.790], ["M9", 234.080, 173.790], ["M9", 234.080, 175.790], ["M9", 234.080, 177.790], ["M9", 234.080, 179.790], ["M9", 228.080, 165.790], ["M9", 228.080, 167.790], ["M9", 228.080, 169.790], ["M9", 228.080, 171.790], ["M9", 228.080, 173.790], ["M9", 228.080, 175.790], ["M9", 228.080, 177.790], ["M9", 228.080, 179.790], ["M9", 222.080, 165.790], ["M9", 222.080, 167.790], ["M9", 222.080, 169.790], ["M9", 222.080, 171.790], ["M9", 222.080, 173.790], ["M9", 222.080, 175.790], ["M9", 222.080, 177.790], ["M9", 222.080, 179.790], ["M9", 270.080, 165.790], ["M9", 270.080, 167.790], ["M9", 270.080, 169.790], ["M9", 270.080, 171.790], ["M9", 270.080, 173.790], ["M9", 270.080, 175.790], ["M9", 270.080, 177.790], ["M9", 270.080, 179.790], ["M9", 264.080, 165.790], ["M9", 264.080, 167.790], ["M9", 264.080, 169.790], ["M9", 264.080, 171.790], ["M9", 264.080, 173.790], ["M9", 264.080, 175.790], ["M9", 264.080, 177.790], ["M9", 264.080, 179.790], ["M9", 30.080, 206.290], ["M9", 30.080, 208.290], ["M9", 30.080, 210.290], ["M9", 30.080, 212.290], ["M9", 30.080, 214.290], ["M9", 30.080, 216.290], ["M9", 30.080, 218.290], ["M9", 30.080, 220.290], ["M9", 24.080, 206.290], ["M9", 24.080, 208.290], ["M9", 24.080, 210.290], ["M9", 24.080, 212.290], ["M9", 24.080, 214.290], ["M9", 24.080, 216.290], ["M9", 24.080, 218.290], ["M9", 24.080, 220.290], ["M9", 18.080, 206.290], ["M9", 18.080, 208.290], ["M9", 18.080, 210.290], ["M9", 18.080, 212.290], ["M9", 18.080, 214.290], ["M9", 18.080, 216.290], ["M9", 18.080, 218.290], ["M9", 18.080, 220.290], ["M9", 72.080, 206.290], ["M9", 72.080, 208.290], ["M9", 72.080, 210.290], ["M9", 72.080, 212.290], ["M9", 72.080, 214.290], ["M9", 72.080, 216.290], ["M9", 72.080, 218.290], ["M9", 72.080, 220.290], ["M9", 66.080, 206.290], ["M9", 66.080, 208.290], ["M9", 66.080, 210.290], ["M9", 66.080, 212.290], ["M9", 66.080, 214.290], ["M9", 66.080, 216.290], ["M9", 66.080, 218.290], ["M9", 66.080, 220.290], ["M9", 60.080, 206.290], ["M9", 60.080, 208.290], ["M9", 60.080, 210.290], ["M9", 60.080, 212.290], ["M9", 60.080, 214.290], ["M9", 60.080, 216.290], ["M9", 60.080, 218.290], ["M9", 60.080, 220.290], ["M9", 108.080, 206.290], ["M9", 108.080, 208.290], ["M9", 108.080, 210.290], ["M9", 108.080, 212.290], ["M9", 108.080, 214.290], ["M9", 108.080, 216.290], ["M9", 108.080, 218.290], ["M9", 108.080, 220.290], ["M9", 102.080, 206.290], ["M9", 102.080, 208.290], ["M9", 102.080, 210.290], ["M9", 102.080, 212.290], ["M9", 102.080, 214.290], ["M9", 102.080, 216.290], ["M9", 102.080, 218.290], ["M9", 102.080, 220.290], ["M9", 150.080, 206.290], ["M9", 150.080, 208.290], ["M9", 150.080, 210.290], ["M9", 150.080, 212.290], ["M9", 150.080, 214.290], ["M9", 150.080, 216.290], ["M9", 150.080, 218.290], ["M9", 150.080, 220.290], ["M9", 144.080, 206.290], ["M9", 144.080, 208.290], ["M9", 144.080, 210.290], ["M9", 144.080, 212.290], ["M9", 144.080, 214.290], ["M9", 144.080, 216.290], ["M9", 144.080, 218.290], ["M9", 144.080, 220.290], ["M9", 192.080, 206.290], ["M9", 192.080, 208.290], ["M9", 192.080, 210.290], ["M9", 192.080, 212.290], ["M9", 192.080, 214.290], ["M9", 192.080, 216.290], ["M9", 192.080, 218.290], ["M9", 192.080, 220.290], ["M9", 186.080, 206.290], ["M9", 186.080, 208.290], ["M9", 186.080, 210.290], ["M9", 186.080, 212.290], ["M9", 186.080, 214.290], ["M9", 186.080, 216.290], ["M9", 186.080, 218.290], ["M9", 186.080, 220.290], ["M9", 180.080, 206.290], ["M9", 180.080, 208.290], ["M9", 180.080, 210.290], ["M9", 180.080, 212.290], ["M9", 180.080, 214.290], ["M9", 180.080, 216.290], ["M9", 180.080, 218.290], ["M9", 180.080, 220.290], ["M9", 234.080, 206.290], ["M9", 234.080, 208.290], ["M9", 234.080, 210.290], ["M9", 234.080, 212.290], ["M9", 234.080, 214.290], ["M9", 234.080, 216.290], ["M9", 234.080, 218.290], ["M9", 234.080, 220.290], ["M9", 228.080, 206.290], ["M9", 228.080, 208.290], ["M9", 228.080, 210.290], ["M9", 228.080, 212.290], ["M9", 228.080, 214.290], ["M9", 228.080, 216.290], ["M9", 228.080, 218.290], ["M9", 228.080, 220.290], ["M9", 222.080, 206.290], ["M9", 222.080, 208.290], ["M9", 222.080, 210.290], ["M9", 222.080, 212.290], ["M9", 222.080, 214.290], ["M9", 222.080, 216.290], ["M9", 222.080, 218.290], ["M9", 222.080, 220.290], ["M9", 270.080, 206.290], ["M9", 270.080, 208.290], ["M9", 270.080, 210.290], ["M9", 270.080, 212.290], ["M9", 270.080, 214.290], ["M9", 270.080, 216.290], ["M9", 270.080, 218.290], ["M9", 270.080, 220.290], ["M9", 264.080, 206.290], ["M9", 264.080, 208.290], ["M9", 264.080, 210.290], ["M9", 264.080, 212.290], ["M9", 264.080, 214.290], ["M9", 264.080, 216.290], ["M9", 264.080, 218.290], ["M9", 264.080, 220.290], ["M9", 30.080, 246.790], ["M9", 30.080, 248.790], ["M9", 30.080, 250.790], ["M9", 30.080, 252.790], ["M9", 30.080, 254.790], ["M9", 30.080, 256.790], ["M9", 30.080, 258.790], ["M9", 30.080, 260.790], ["M9", 24.080, 246.790], ["M9", 24.080, 248.790], ["M9", 24.080, 250.790], ["M9", 24.080, 252.790], ["M9", 24.080, 254.790], ["M9", 24.080, 256.790], ["M9", 24.080, 258.790], ["M9", 24.080, 260.790], ["M9", 18.080, 246.790], ["M9", 18.080, 248.790], ["M9", 18.080, 250.790], ["M9", 18.080, 252.790], ["M9", 18.080, 254.790], ["M9", 18.080, 256.790], ["M9", 18.080, 258.790], ["M9", 18.080, 260.790], ["M9", 72.080, 246.790], ["M9", 72.080, 248.790], ["M9", 72.080, 250.790], ["M9", 72.080, 252.790], ["M9", 72.080, 254.790], ["M9", 72.080, 256.790], ["M9", 72.080, 258.790], ["M9", 72.080, 260.790], ["M9", 66.080, 246.790], ["M9", 66.080, 248.790], ["M9", 66.080, 250.790], ["M9", 66.080, 252.790], ["M9", 66.080, 254.790], ["M9", 66.080, 256.790], ["M9", 66.080, 258.790], ["M9", 66.080, 260.790], ["M9", 60.080, 246.790], ["M9", 60.080, 248.790], ["M9", 60.080, 250.790], ["M9", 60.080, 252.790], ["M9", 60.080, 254.790], ["M9", 60.080, 256.790], ["M9", 60.080, 258.790], ["M9", 60.080, 260.790], ["M9", 108.080, 246.790], ["M9", 108.080, 248.790], ["M9", 108.080, 250.790], ["M9", 108.080, 252.790], ["M9", 108.080, 254.790], ["M9", 108.080, 256.790], ["M9", 108.080, 258.790], ["M9", 108.080, 260.790], ["M9", 102.080, 246.790], ["M9", 102.080, 248.790], ["M9", 102.080, 250.790], ["M9", 102.080, 252.790], ["M9", 102.080, 254.790], ["M9", 102.080, 256.790], ["M9", 102.080, 258.790], ["M9", 102.080, 260.790], ["M9", 150.080, 246.790], ["M9", 150.080, 248.790], ["M9", 150.080, 250.790], ["M9", 150.080, 252.790], ["M9", 150.080, 254.790], ["M9", 150.080, 256.790], ["M9", 150.080, 258.790], ["M9", 150.080, 260.790], ["M9", 144.080, 246.790], ["M9", 144.080, 248.790], ["M9", 144.080, 250.790], ["M9", 144.080, 252.790], ["M9", 144.080, 254.790], ["M9", 144.080, 256.790], ["M9", 144.080, 258.790], ["M9", 144.080, 260.790], ["M9", 192.080, 246.790], ["M9", 192.080, 248.790], ["M9", 192.080, 250.790], ["M9", 192.080, 252.790], ["M9", 192.080, 254.790], ["M9", 192.080, 256.790], ["M9", 192.080, 258.790], ["M9", 192.080, 260.790], ["M9", 186.080, 246.790], ["M9", 186.080, 248.790], ["M9", 186.080, 250.790], ["M9", 186.080, 252.790], ["M9", 186.080, 254.790], ["M9", 186.080, 256.790], ["M9", 186.080, 258.790], ["M9", 186.080, 260.790], ["M9", 180.080, 246.790], ["M9", 180.080, 248.790], ["M9", 180.080, 250.790], ["M9", 180.080, 252.790], ["M9", 180.080, 254.790], ["M9", 180.080, 256.790], ["M9", 180.080, 258.790], ["M9", 180.080, 260.790], ["M9", 234.080, 246.790], ["M9", 234.080, 248.790], ["M9", 234.080, 250.790], ["M9", 234.080, 252.790], ["M9", 234.080, 254.790], ["M9", 234.080, 256.790], ["M9", 234.080, 258.790], ["M9", 234.080, 260.790], ["M9", 228.080, 246.790], ["M9", 228.080, 248.790], ["M9", 228.080, 250.790], ["M9", 228.080, 252.790], ["M9", 228.080, 254.790], ["M9", 228.080, 256.790], ["M9", 228.080, 258.790], ["M9", 228.080, 260.790], ["M9", 222.080, 246.790], ["M9", 222.080, 248.790], ["M9", 222.080, 250.790], ["M9", 222.080, 252.790], ["M9", 222.080, 254.790], ["M9", 222.080, 256.790], ["M9", 222.080, 258.790], ["M9", 222.080, 260.790], ["M9", 270.080, 246.790], ["M9", 270.080, 248.790], ["M9", 270.080, 250.790], ["M9", 270.080, 252.790], ["M9", 270.080, 254.790], ["M9", 270.080, 256.790], ["M9", 270.080, 258.790], ["M9", 270.080, 260.790], ["M9", 264.080, 246.790], ["M9", 264.080, 248.790], ["M9", 264.080, 250.790], ["M9", 264.080, 252.790], ["M9", 264.080, 254.790], ["M9", 264.080, 256.790], ["M9", 264.080, 258.790], ["M9", 264.080, 260.790], ["M9", 30.080, 287.290], ["M9", 30.080, 289.290], ["M9", 30.080, 291.290], ["M9", 30.080, 293.290], ["M9", 30.080, 295.290], ["M9", 30.080, 297.290], ["M9", 30.080, 299.290], ["M9", 30.080, 301.290], ["M9", 24.080, 287.290], ["M9", 24.080, 289.290], ["M9", 24.080, 291.290], ["M9", 24.080, 293.290], ["M9", 24.080, 295.290], ["M9", 24.080, 297.290], ["M9", 24.080, 299.290], ["M9", 24.080, 301.290], ["M9", 18.080, 287.290], ["M9", 18.080, 289.290], ["M9", 18.080, 291.290], ["M9", 18.080, 293.290], ["M9", 18.080, 295.290], ["M9", 18.080, 297.290], ["M9", 18.080, 299.290], ["M9", 18.080, 301.290], ["M9", 72.080, 287.290], ["M9", 72.080, 289.290], ["M9", 72.080, 291.290], ["M9", 72.080, 293.290], ["M9", 72.080, 295.290], ["M9", 72.080, 297.290], ["M9", 72.080, 299.290], ["M9", 72.080, 301.290], ["M9", 66.080, 287.290], ["M9", 66.080, 289.290], ["M9", 66.080, 291.290], ["M9", 66.080, 293.290], ["M9", 66.080, 295.290], ["M9", 66.080, 297.290], ["M9", 66.080, 299.290], ["M9", 66.080, 301.290], ["M9", 60.080, 287.290], ["M9", 60.080, 289.290], ["M9", 60.080, 291.290], ["M9", 60.080, 293.290], ["M9", 60.080, 295.290], ["M9", 60.080, 297.290], ["M9", 60.080, 299.290], ["M9", 60.080, 301.290], ["M9", 108.080, 287.290], ["M9", 108.080, 289.290], ["M9", 108.080, 291.290], ["M9", 108.080, 293.290], ["M9", 108.080, 295.290], ["M9", 108.080, 297.290], ["M9", 108.080, 299.290], ["M9", 108.080, 301.290], ["M9", 102.080, 287.290], ["M9", 102.080, 289.290], ["M9", 102.080, 291.290], ["M9", 102.080, 293.290], ["M9", 102.080, 295.290], ["M9", 102.080, 297.290], ["M9", 102.080, 299.290], ["M9", 102.080, 301.290], ["M9", 150.080, 287.290], ["M9", 150.080, 289.290], ["M9", 150.080, 291.290], ["M9", 150.080, 293.290], ["M9", 150.080, 295.290], ["M9", 150.080, 297.290], ["M9", 150.080, 299.290], ["M9", 150.080, 301.290], ["M9", 144.080, 287.290], ["M9", 144.080, 289.290], ["M9", 144.080, 291.290], ["M9", 144.080, 293.290], ["M9", 144.080, 295.290], ["M9", 144.080, 297.290], ["M9", 144.080, 299.290], ["M9", 144.080, 301.290], ["M9", 192.080, 287.290], ["M9", 192.080, 289.290], ["M9", 192.080, 291.290], ["M9", 192.080, 293.290], ["M9", 192.080, 295.290], ["M9", 192.080, 297.290], ["M9", 192.080, 299.290], ["M9", 192.080, 301.290], ["M9", 186.080, 287.290], ["M9", 186.080, 289.290], ["M9", 186.080, 291.290], ["M9", 186.080, 293.290], ["M9", 186.080, 295.290], ["M9", 186.080, 297.290], ["M9", 186.080, 299.290], ["M9", 186.080, 301.290], ["M9", 180.080, 287.290], ["M9", 180.080, 289.290], ["M9", 180.080, 291.290], ["M9", 180.080, 293.290], ["M9", 180.080, 295.290], ["M9", 180.080, 297.290], ["M9", 180.080, 299.290], ["M9", 180.080, 301.290], ["M9", 234.080, 287.290], ["M9", 234.080, 289.290], ["M9", 234.080, 291.290], ["M9", 234.080, 293.290], ["M9", 234.080, 295.290], ["M9", 234.080, 297.290], ["M9", 234.080, 299.290], ["M9", 234.080, 301.290], ["M9", 228.080, 287.290], ["M9", 228.080, 289.290], ["M9", 228.080, 291.290], ["M9", 228.080, 293.290], ["M9", 228.080, 295.290], ["M9", 228.080, 297.290], ["M9", 228.080, 299.290], ["M9", 228.080, 301.290], ["M9", 222.080, 287.290], ["M9", 222.080, 289.290], ["M9", 222.080, 291.290], ["M9", 222.080, 293.290], ["M9", 222.080, 295.290], ["M9", 222.080, 297.290], ["M9", 222.080, 299.290], ["M9", 222.080, 301.290], ["M9", 270.080, 287.290], ["M9", 270.080, 289.290], ["M9", 270.080, 291.290], ["M9", 270.080, 293.290], ["M9", 270.080, 295.290], ["M9", 270.080, 297.290], ["M9", 270.080, 299.290], ["M9", 270.080, 301.290], ["M9", 264.080, 287.290], ["M9", 264.080, 289.290], ["M9", 264.080, 291.290], ["M9", 264.080, 293.290], ["M9", 264.080, 295.290], ["M9", 264.080, 297.290], ["M9", 264.080, 299.290], ["M9", 264.080, 301.290]]
sources.VSS = [["M9", 51.080, 24.040], ["M9", 51.080, 26.040], ["M9", 51.080, 28.040], ["M9", 51.080, 30.040], ["M9", 51.080, 32.040], ["M9", 51.080, 34.040], ["M9", 51.080, 36.040], ["M9", 51.080, 38.040], ["M9", 45.080, 24.040], ["M9", 45.080, 26.040], ["M9", 45.080, 28.040], ["M9", 45.080, 30.040], ["M9", 45.080, 32.040], ["M9", 45.080, 34.040], ["M9", 45.080, 36.040], ["M9", 45.080, 38.040], ["M9", 39.080, 24.040], ["M9", 39.080, 26.040], ["M9", 39.080, 28.040], ["M9", 39.080, 30.040], ["M9", 39.080, 32.040], ["M9", 39.080, 34.040], ["M9", 39.080, 36.040], ["M9", 39.080, 38.040], ["M9", 87.080, 24.040], ["M9", 87.080, 26.040], ["M9", 87.080, 28.040], ["M9", 87.080, 30.040], ["M9", 87.080, 32.040], ["M9", 87.080, 34.040], ["M9", 87.080, 36.040], ["M9", 87.080, 38.040], ["M9", 81.080, 24.040], ["M9", 81.080, 26.040], ["M9", 81.080, 28.040], ["M9", 81.080, 30.040], ["M9", 81.080, 32.040], ["M9", 81.080, 34.040], ["M9", 81.080, 36.040], ["M9", 81.080, 38.040], ["M9", 129.080, 24.040], ["M9", 129.080, 26.040], ["M9", 129.080, 28.040], ["M9", 129.080, 30.040], ["M9", 129.080, 32.040], ["M9", 129.080, 34.040], ["M9", 129.080, 36.040], ["M9", 129.080, 38.040], ["M9", 123.080, 24.040], ["M9", 123.080, 26.040], ["M9", 123.080, 28.040], ["M9", 123.080, 30.040], ["M9", 123.080, 32.040], ["M9", 123.080, 34.040], ["M9", 123.080, 36.040], ["M9", 123.080, 38.040], ["M9", 171.080, 24.040], ["M9", 171.080, 26.040], ["M9", 171.080, 28.040], ["M9", 171.080, 30.040], ["M9", 171.080, 32.040], ["M9", 171.080, 34.040], ["M9", 171.080, 36.040], ["M9", 171.080, 38.040], ["M9", 165.080, 24.040], ["M9", 165.080, 26.040], ["M9", 165.080, 28.040], ["M9", 165.080, 30.040], ["M9", 165.080, 32.040], ["M9", 165.080, 34.040], ["M9", 165.080, 36.040], ["M9", 165.080, 38.040], ["M9", 213.080, 24.040], ["M9", 213.080, 26.040], ["M9", 213.080, 28.040], ["M9", 213.080, 30.040], ["M9", 213.080, 32.040], ["M9", 213.080, 34.040], ["M9", 213.080, 36.040], ["M9", 213.080, 38.040], ["M9", 207.080, 24.040], ["M9", 207.080, 26.040], ["M9", 207.080, 28.040], ["M9", 207.080, 30.040], ["M9", 207.080, 32.040], ["M9", 207.080, 34.040], ["M9", 207.080, 36.040], ["M9", 207.080, 38.040], ["M9", 201.080, 24.040], ["M9", 201.080, 26.040], ["M9", 201.080, 28.040], ["M9", 201.080, 30.040], ["M9", 201.080, 32.040], ["M9", 201.080, 34.040], ["M9", 201.080, 36.040], ["M9", 201.080, 38.040], ["M9", 249.080, 24.040], ["M9", 249.080, 26.040], ["M9", 249.080, 28.040], ["M9", 249.080, 30.040], ["M9", 249.080, 32.040], ["M9", 249.080, 34.040], ["M9", 249.080, 36.040], ["M9", 249.080, 38.040], ["M9", 243.080, 24.040], ["M9", 243.080, 26.040], ["M9", 243.080, 28.040], ["M9", 243.080, 30.040], ["M9", 243.080, 32.040], ["M9", 243.080, 34.040], ["M9", 243.080, 36.040], ["M9", 243.080, 38.040], ["M9", 51.080, 64.540], ["M9", 51.080, 66.540], ["M9", 51.080, 68.540], ["M9", 51.080, 70.540], ["M9", 51.080, 72.540], ["M9", 51.080, 74.540], ["M9", 51.080, 76.540], ["M9", 51.080, 78.540], ["M9", 45.080, 64.540], ["M9", 45.080, 66.540], ["M9", 45.080, 68.540], ["M9", 45.080, 70.540], ["M9", 45.080, 72.540], ["M9", 45.080, 74.540], ["M9", 45.080, 76.540], ["M9", 45.080, 78.540], ["M9", 39.080, 64.540], ["M9", 39.080, 66.540], ["M9", 39.080, 68.540], ["M9", 39.080, 70.540], ["M9", 39.080, 72.540], ["M9", 39.080, 74.540], ["M9", 39.080, 76.540], ["M9", 39.080, 78.540], ["M9", 87.080, 64.540], ["M9", 87.080, 66.540], ["M9", 87.080, 68.540], ["M9", 87.080, 70.540], ["M9", 87.080, 72.540], ["M9", 87.080, 74.540], ["M9", 87.080, 76.540], ["M9", 87.080, 78.540], ["M9", 81.080, 64.540], ["M9", 81.080, 66.540], ["M9", 81.080, 68.540], ["M9", 81.080, 70.540], ["M9", 81.080, 72.540], ["M9", 81.080, 74.540], ["M9", 81.080, 76.540], ["M9", 81.080, 78.540], ["M9", 129.080, 64.540], ["M9", 129.080, 66.540], ["M9", 129.080, 68.540], ["M9", 129.080, 70.540], ["M9", 129.080, 72.540], ["M9", 129.080, 74.540], ["M9", 129.080, 76.540], ["M9", 129.080, 78.540], ["M9", 123.080, 64.540], ["M9", 123.080, 66.540], ["M9", 123.080, 68.540], ["M9", 123.080, 70.540], ["M9", 123.080, 72.540], ["M9", 123.080, 74.540], ["M9", 123.080, 76.540], ["M9", 123.080, 78.540], ["M9", 171.080, 64.540], ["M9", 171.080, 66.540], ["M9", 171.080, 68.540], ["M9", 171.080, 70.540], ["M9", 171.080, 72.540], ["M9", 171.080, 74.540], ["M9", 171.080, 76.540], ["M9", 171.080, 78.540], ["M9", 165.080, 64.540], ["M9", 165.080, 66.540], ["M9", 165.080, 68.540], ["M9", 165.080, 70.540], ["M9", 165.080, 72.540], ["M9", 165.080, 74.540], ["M9", 165.080, 76.540], ["M9", 165.080, 78.540], ["M9", 213.080, 64.540], ["M9", 213.080, 66.540], ["M9", 213.080, 68.540], ["M9", 213.080, 70.540], ["M9", 213.080, 72.540], ["M9", 213.080, 74.540], ["M9", 213.080, 76.540], ["M9", 213.080, 78.540], ["M9", 207.080, 64.540], ["M9", 207.080, 66.540], ["M9", 207.080, 68.540], ["M9", 207.080, 70.540], ["M9", 207.080, 72.540], ["M9", 207.080, 74.540], ["M9", 207.080, 76.540], ["M9", 207.080, 78.540], ["M9", 201.080, 64.540], ["M9", 201.080, 66.540], ["M9", 201.080, 68.540], ["M9", 201.080, 70.540], ["M9", 201.080, 72.540], ["M9", 201.080, 74.540], ["M9", 201.080, 76.540], ["M9", 201.080, 78.540], ["M9", 249.080, 64.540], ["M9", 249.080, 66.540], ["M9", 249.080, 68.540], ["M9", 249.080, 70.540], ["M9", 249.080, 72.540], ["M9", 249.080, 74.540], ["M9", 249.080, 76.540], ["M9", 249.080, 78.540], ["M9", 243.080, 64.540], ["M9", 243.080, 66.540], ["M9", 243.080, 68.540], ["M9", 243.080, 70.540], ["M9", 243.080, 72.540], ["M9", 243.080, 74.540], ["M9", 243.080, 76.540], ["M9", 243.080, 78.540], ["M9", 51.080, 105.040], ["M9", 51.080, 107.040], ["M9", 51.080, 109.040], ["M9", 51.080, 111.040], ["M9", 51.080, 113.040], ["M9", 51.080, 115.040], ["M9", 51.080, 117.040], ["M9", 51.080, 119.040], ["M9", 45.080, 105.040], ["M9", 45.080, 107.040], ["M9", 45.080, 109.040], ["M9", 45.080, 111.040], ["M9", 45.080, 113.040], ["M9", 45.080, 115.040], ["M9", 45.080, 117.040], ["M9", 45.080, 119.040], ["M9", 39.080, 105.040], ["M9", 39.080, 107.040], ["M9", 39.080, 109.040], ["M9", 39.080, 111.040], ["M9", 39.080, 113.040], ["M9", 39.080, 115.040], ["M9", 39.080, 117.040], ["M9", 39.080, 119.040], ["M9", 87.080, 105.040], ["M9", 87.080, 107.040], ["M9", 87.080, 109.040], ["M9", 87.080, 111.040], ["M9", 87.080, 113.040], ["M9", 87.080, 115.040], ["M9", 87.080, 117.040], ["M9", 87.080, 119.040], ["M9", 81.080, 105.040], ["M9", 81.080, 107.040], ["M9", 81.080, 109.040], ["M9", 81.080, 111.040], ["M9", 81.080, 113.040], ["M9", 81.080, 115.040], ["M9", 81.080, 117.040], ["M9", 81.080, 119.040], ["M9", 129.080, 105.040], ["M9", 129.080, 107.040], ["M9", 129.080, 109.040], ["M9", 129.080, 111.040], ["M9", 129.080, 113.040], ["M9", 129.080, 115.040], ["M9", 129.080, 117.040], ["M9", 129.080, 119.040], ["M9", 123.080, 105.040], ["M9", 123.080, 107.040], ["M9", 123.080, 109.040], ["M9", 123.080, 111.040], ["M9", 123.080, 113.040], ["M9", 123.080, 115.040], ["M9", 123.080, 117.040], ["M9", 123.080, 119.040], ["M9", 171.080, 105.040], ["M9", 171.080, 107.040], ["M9", 171.080, 109.040], ["M9", 171.080, 111.040], ["M9", 171.080, 113.040], ["M9", 171.080, 115.040], ["M9", 171.080, 117.040], ["M9", 171.080, 119.040], ["M9", 165.080, 105.040], ["M9", 165.080, 107.040], ["M9", 165.080, 109.040], ["M9", 165.080, 111.040], ["M9", 165.080, 113.040], ["M9", 165.080, 115.040], ["M9", 165.080, 117.040], ["M9", 165.080, 119.040], ["M9", 213.080, 105.040], ["M9", 213.080, 107.040], ["M9", 213.080, 109.040], ["M9", 213.080, 111.040], ["M9", 213.080, 113.040], ["M9", 213.080, 115.040], ["M9", 213.080, 117.040], ["M9", 213.080, 119.040], ["M9", 207.080, 105.040], ["M9", 207.080, 107.040], ["M9", 207.080, 109.040], ["M9", 207.080, 111.040], ["M9", 207.080, 113.040], ["M9", 207.080, 115.040], ["M9", 207.080, 117.040], ["M9", 207.080, 119.040], ["M9", 201.080, 105.040], ["M9", 201.080, 107.040], ["M9", 201.080, 109.040], ["M9", 201.080, 111.040], ["M9", 201.080, 113.040], ["M9", 201.080, 115.040], ["M9", 201.080, 117.040], ["M9", 201.080, 119.040], ["M9", 249.080, 105.040], ["M9", 249.080, 107.040], ["M9", 249.080, 109.040], ["M9", 249.080, 111.040], ["M9", 249.080, 113.040], ["M9", 249.080, 115.040], ["M9", 249.080, 117.040], ["M9", 249.080, 119.040], ["M9", 243.080, 105.040], ["M9", 243.080, 107.040], ["M9", 243.080, 109.040], ["M9", 243.080, 111.040], ["M9", 243.080, 113.040], ["M9", 243.080, 115.040], ["M9", 243.080, 117.040], ["M9", 243.080, 119.040], ["M9", 51.080, 145.540], ["M9", 51.080, 147.540], ["M9", 51.080, 149.540], ["M9", 51.080, 151.540], ["M9", 51.080, 153.540], ["M9", 51.080, 155.540], ["M9", 51.080, 157.540], ["M9", 51.080, 159.540], ["M9", 45.080, 145.540], ["M9", 45.080, 147.540], ["M9", 45.080, 149.540], ["M9", 45.080, 151.540], ["M9", 45.080, 153.540], ["M9", 45.080, 155.540], ["M9", 45.080, 157.540], ["M9", 45.080, 159.540], ["M9", 39.080, 145.540], ["M9", 39.080, 147.540], ["M9", 39.080, 149.540], ["M9", 39.080, 151.540], ["M9", 39.080, 153.540], ["M9", 39.080, 155.540], ["M9", 39.080, 157.540], ["M9", 39.080, 159.540], ["M9", 87.080, 145.540], ["M9", 87.080, 147.540], ["M9", 87.080, 149.540], ["M9", 87.080, 151.540], ["M9", 87.080, 153.540], ["M9", 87.080, 155.540], ["M9", 87.080, 157.540], ["M9", 87.080, 159.540], ["M9", 81.080, 145.540], ["M9", 81.080, 147.540], ["M9", 81.080, 149.540], ["M9", 81.080, 151.540], ["M9", 81.080, 153.540], ["M9", 81.080, 155.540], ["M9", 81.080, 157.540], ["M9", 81.080, 159.540], ["M9", 129.080, 145.540], ["M9", 129.080, 147.540], ["M9", 129.080, 149.540], ["M9", 129.080, 151.540], ["M9", 129.080, 153.540], ["M9", 129.080, 155.540], ["M9", 129.080, 157.540], ["M9", 129.080, 159.540], ["M9", 123.080, 145.540], ["M9", 123.080, 147.540], ["M9", 123.080, 149.540], ["M9", 123.080, 151.540], ["M9", 123.080, 153.540], ["M9", 123.080, 155.540], ["M9", 123.080, 157.540], ["M9", 123.080, 159.540], ["M9", 171.080, 145.540], ["M9", 171.080, 147.540], ["M9", 171.080, 149.540], ["M9", 171.080, 151.540], ["M9", 171.080, 153.540], ["M9", 171.080, 155.540], ["M9", 171.080, 157.540], ["M9", 171.080, 159.540], ["M9", 165.080, 145.540], ["M9", 165.080, 147.540], ["M9", 165.080, 149.540], ["M9", 165.080, 151.540], ["M9", 165.080, 153.540], ["M9", 165.080, 155.540], ["M9", 165.080, 157.540], ["M9", 165.080, 159.540], ["M9", 213.080, 145.540], ["M9", 213.080, 147.540], ["M9", 213.080, 149.540], ["M9", 213.080, 151.540], ["M9", 213.080, 153.540], ["M9", 213.080, 155.540], ["M9", 213.080, 157.540], ["M9", 213.080, 159.540], ["M9", 207.080, 145.540], ["M9", 207.080, 147.540], ["M9", 207.080, 149.540], ["M9", 207.080, 151.540], ["M9", 207.080, 153.540], ["M9", 207.080, 155.540], ["M9", 207.080, 157.540], ["M9", 207.080, 159.540], ["M9", 201.080, 145.540], ["M9", 201.080, 147.540], ["M9", 201.080, 149.540], ["M9", 201.080, 151.540], ["M9", 201.080, 153.540], ["M9", 201.080, 155.540], ["M9", 201.080, 157.540], ["M9", 201.080, 159.540], ["M9", 249.080, 145.540], ["M9", 249.080, 147.540], ["M9", 249.080, 149.540], ["M9", 249.080, 151.540], ["M9", 249.080, 153.540], ["M9", 249.080, 155.540], ["M9", 249.080, 157.540], ["M9", 249.080, 159.540], ["M9", 243.080, 145.540], ["M9", 243.080, 147.540], ["M9", 243.080, 149.540], ["M9", 243.080, 151.540], ["M9", 243.080, 153.540], ["M9", 243.080, 155.540], ["M9", 243.080, 157.540], ["M9", 243.080, 159.540], ["M9", 51.080, 186.040], ["M9", 51.080, 188.040], ["M9", 51.080, 190.040], ["M9", 51.080, 192.040], ["M9", 51.080, 194.040], ["M9", 51.080, 196.040], ["M9", 51.080, 198.040], ["M9", 51.080, 200.040], ["M9", 45.080, 186.040], ["M9", 45.080, 188.040], ["M9", 45.080, 190.040], ["M9", 45.080, 192.040], ["M9", 45.080, 194.040], ["M9", 45.080, 196.040], ["M9", 45.080, 198.040], ["M9", 45.080, 200.040], ["M9", 39.080, 186.040], ["M9", 39.080, 188.040], ["M9", 39.080, 190.040], ["M9", 39.080, 192.040], ["M9", 39.080, 194.040], ["M9", 39.080, 196.040], ["M9", 39.080, 198.040], ["M9", 39.080, 200.040], ["M9", 87.080, 186.040], ["M9", 87.080, 188.040], ["M9", 87.080, 190.040], ["M9", 87.080, 192.040], ["M9", 87.080, 194.040], ["M9", 87.080, 196.040], ["M9", 87.080, 198.040], ["M9", 87.080, 200.040], ["M9", 81.080, 186.040], ["M9", 81.080, 188.040], ["M9", 81.080, 190.040], ["M9", 81.080, 192.040], ["M9", 81.080, 194.040], ["M9", 81.080, 196.040], ["M9", 81.080, 198.040], ["M9", 81.080, 200.040], ["M9", 129.080, 186.040], ["M9", 129.080, 188.040], ["M9", 129.080, 190.040], ["M9", 129.080, 192.040], ["M9", 129.080, 194.040], ["M9", 129.080, 196.040], ["M9", 129.080, 198.040], ["M9", 129.080, 200.040], ["M9", 123.080, 186.040], ["M9", 123.080, 188.040], ["M9", 123.080, 190.040], ["M9", 123.080, 192.040], ["M9", 123.080, 194.040], ["M9", 123.080, 196.040], ["M9", 123.080, 198.040], ["M9", 123.080, 200.040], ["M9", 171.080, 186.040], ["M9", 171.080, 188.040], ["M9", 171.080, 190.040], ["M9", 171.080, 192.040], ["M9", 171.080, 194.040], ["M9", 171.080, 196.040], ["M9", 171.080, 198.040], ["M9", 171.080, 200.040], ["M9", 165.080, 186.040], ["M9", 165.080, 188.040], ["M9", 165.080, 190.040], ["M9", 165.080, 192.040], ["M9", 165.080, 194.040], ["M9", 165.080, 196.040], ["M9", 165.080, 198.040], ["M9", 165.080, 200.040], ["M9", 213.080, 186.040], ["M9", 213.080, 188.040], ["M9", 213.080, 190.040], ["M9", 213.080, 192.040], ["M9", 213.080, 194.040], ["M9", 213.080, 196.040], ["M9", 213.080, 198.040], ["M9", 213.080, 200.040], ["M9", 207.080, 186.040], ["M9", 207.080, 188.040], ["M9", 207.080, 190.040], ["M9", 207.080, 192.040], ["M9", 207.080, 194.040], ["M9", 207.080, 196.040], ["M9", 207.080, 198.040], ["M9", 207.080, 200.040], ["M9", 201.080, 186.040], ["M9", 201.080, 188.040], ["M9", 201.080, 190.040], ["M9", 201.080, 192.040], ["M9", 201.080, 194.040], ["M9", 201.080, 196.040], ["M9", 201.080, 198.040], ["M9", 201.080, 200.040], ["M9", 249.080, 186.040], ["M9", 249.080, 188.040], ["M9", 249.080, 190.040], ["M9", 249.080, 192.040], ["M9", 249.080, 194.040], ["M9", 249.080, 196.040], ["M9", 249.080, 198.040], ["M9", 249.080, 200.040], ["M9", 243.080, 186.040], ["M9", 243.080, 188.040], ["M9", 243.080, 190.040], ["M9", 243.080, 192.040], ["M9", 243.080, 194.040], ["M9", 243.080, 196.040], ["M9", 243.080, 198.040], ["M9", 243.080, 200.040], ["M9", 51.080, 226.540], ["M9", 51.080, 228.540], ["M9", 51.080, 230.540], ["M9", 51.080, 232.540], ["M9", 51.080, 234.540], ["M9", 51.080, 236.540], ["M9", 51.080, 238.540], ["M9", 51.080, 240.540], ["M9", 45.080, 226.540], ["M9", 45.080, 228.540], ["M9", 45.080, 230.540], ["M9", 45.080, 232.540], ["M9", 45.080, 234.540], ["M9", 45.080, 236.540], ["M9", 45.080, 238.540], ["M9", 45.080, 240.540], ["M9", 39.080, 226.540], ["M9", 39.080, 228.540], ["M9", 39.080, 230.540], ["M9", 39.080, 232.540], ["M9", 39.080, 234.540], ["M9", 39.080, 236.540], ["M9", 39.080, 238.540], ["M9", 39.080, 240.540], ["M9", 87.080, 226.540], ["M9", 87.080, 228.540], ["M9", 87.080, 230.540], ["M9", 87.080, 232.540], ["M9", 87.080, 234.540], ["M9", 87.080, 236.540], ["M9", 87.080, 238.540], ["M9", 87.080, 240.540], ["M9", 81.080, 226.540], ["M9", 81.080, 228.540], ["M9", 81.080, 230.540], ["M9", 81.080, 232.540], ["M9", 81.080, 234.540], ["M9", 81.080, 236.540], ["M9", 81.080, 238.540], ["M9", 81.080, 240.540], ["M9", 129.080, 226.540], ["M9", 129.080, 228.540], ["M9", 129.080, 230.540], ["M9", 129.080, 232.540], ["M9", 129.080, 234.540], ["M9", 129.080, 236.540], ["M9", 129.080, 238.540], ["M9", 129.080, 240.540], ["M9", 123.080, 226.540], ["M9", 123.080, 228.540], ["M9", 123.080, 230.540], ["M9", 123.080, 232.540], ["M9", 123.080, 234.540], ["M9", 123.080, 236.540], ["M9", 123.080, 238.540], ["M9", 123.080, 240.540], ["M9", 171.080, 226.540], ["M9", 171.080, 228.540], ["M9", 171.080, 230.540], ["M9", 171.080, 232.540], ["M9", 171.080, 234.540], ["M9", 171.080, 236.540], ["M9", 171.080, 238.540], ["M9", 171.080, 240.540], ["M9", 165.080, 226.540], ["M9", 165.080, 228.540], ["M9", 165.080, 230.540], ["M9", 165.080, 232.540], ["M9", 165.080, 234.540], ["M9", 165.080, 236.540], ["M9", 165.080, 238.540], ["M9", 165.080, 240.540], ["M9", 213.080, 226.540], ["M9", 213.080, 228.540], ["M9", 213.080, 230.540], ["M9", 213.080, 232.540], ["M9", 213.080, 234.540], ["M9", 213.080, 236.540], ["M9", 213.080, 238.540], ["M9", 213.080, 240.540], ["M9", 207.080, 226.540], ["M9", 207.080, 228.540], ["M9", 207.080, 230.540], ["M9", 207.080, 232.540], ["M9", 207.080, 234.540], ["M9", 207.080, 236.540], ["M9", 207.080, 238.540], ["M9", 207.080, 240.540], ["M9", 201.080, 226.540], ["M9", 201.080, 228.540], ["M9", 201.080, 230.540], ["M9", 201.080, 232.540], ["M9", 201.080, 234.540], ["M9", 201.080, 236.540], ["M9", 201.080, 238.540], ["M9", 201.080, 240.540], ["M9", 249.080, 226.540], ["M9", 249.080, 228.540], ["M9", 249.080, 230.540], ["M9", 249.080, 232.540], ["M9", 249.080, 234.540], ["M9", 249.080, 236.540], ["M9", 249.080, 238.540], ["M9", 249.080, 240.540], ["M9", 243.080, 226.540], ["M9", 243.080, 228.540], ["M9", 243.080, 230.540], ["M9", 243.080, 232.540], ["M9", 243.080, 234.540], ["M9", 243.080, 236.540], ["M9", 243.080, 238.540], ["M9", 243.080, 240.540], ["M9", 51.080, 267.040], ["M9", 51.080, 269.040], ["M9", 51.080, 271.040], ["M9", 51.080, 273.040], ["M9", 51.080, 275.040], ["M9", 51.080, 277.040], ["M9", 51.080, 279.040], ["M9", 51.080, 281.040], ["M9", 45.080, 267.040], ["M9", 45.080, 269.040], ["M9", 45.080, 271.040], ["M9", 45.080, 273.040], ["M9", 45.080, 275.040], ["M9", 45.080, 277.040], ["M9", 45.080, 279.040], ["M9", 45.080, 281.040], ["M9", 39.080, 267.040], ["M9", 39.080, 269.040], ["M9", 39.080, 271.040], ["M9", 39.080, 273.040], ["M9", 39.080, 275.040], ["M9", 39.080, 277.040], ["M9", 39.080, 279.040], ["M9", 39.080, 281.040], ["M9", 87.080, 267.040], ["M9", 87.080, 269.040], ["M9", 87.080, 271.040], ["M9", 87.080, 273.040], ["M9", 87.080, 275.040], ["M9", 87.080, 277.040], ["M9", 87.080, 279.040], ["M9", 87.080, 281.040], ["M9", 81.080, 267.040], ["M9", 81.080, 269.040], ["M9", 81.080, 271.040], ["M9", 81.080, 273.040], ["M9", 81.080, 275.040], ["M9", 81.080, 277.040], ["M9", 81.080, 279.040], ["M9", 81.080, 281.040], ["M9", 129.080, 267.040], ["M9", 129.080, 269.040], ["M9", 129.080, 271.040], ["M9", 129.080, 273.040], ["M9", 129.080, 275.040], ["M9", 129.080, 277.040], ["M9", 129.080, 279.040], ["M9", 129.080, 281.040], ["M9", 123.080, 267.040], ["M9", 123.080, 269.040], ["M9", 123.080, 271.040], ["M9", 123.080, 273.040], ["M9", 123.080, 275.040], ["M9", 123.080, 277.040], ["M9", 123.080, 279.040], ["M9", 123.080, 281.040], ["M9", 171.080, 267.040], ["M9", 171.080, 269.040], ["M9", 171.080, 271.040], ["M9", 171.080, 273.040], ["M9", 171.080, 275.040], ["M9", 171.080, 277.040], ["M9", 171.080, 279.040], ["M9", 171.080, 281.040], ["M9", 165.080, 267.040], ["M9", 165.080, 269.040], ["M9", 165.080, 271.040], ["M9", 165.080, 273.040], ["M9", 165.080, 275.040], ["M9", 165.080, 277.040], ["M9", 165.080, 279.040], ["M9", 165.080, 281.040], ["M9", 213.080, 267.040], ["M9", 213.080, 269.040], ["M9", 213.080, 271.040], ["M9", 213.080, 273.040], ["M9", 213.080, 275.040], ["M9", 213.080, 277.040], ["M9", 213.080, 279.040], ["M9", 213.080, 281.040], ["M9", 207.080, 267.040], ["M9", 207.080, 269.040], ["M9", 207.080, 271.040], ["M9", 207.080, 273.040], ["M9", 207.080, 275.040], ["M9", 207.080, 277.040], ["M9", 207.080, 279.040], ["M9", 207.080, 281.040], ["M9", 201.080, 267.040], ["M9", 201.080, 269.040], ["M9", 201.080, 271.040], ["M9", 201.080, 273.040], ["M9", 201.080, 275.040], ["M9", 201.080, 277.040], ["M9", 201.080, 279.040], ["M9", 201.080, 281.040], ["M9", 249.080, 267.040], ["M9", 249.080, 269.040], ["M9", 249.080, 271.040], ["M9", 249.080, 273.040], ["M9", 249.080, 275.040], ["M9", 249.080, 277.040], ["M9", 249.080, 279.040], ["M9", 249.080, 281.040], ["M9", 243.080, 267.040], ["M9", 243.080, 269.040], ["M9", 243.080, 271.040], ["M9", 243.080, 273.040], ["M9", 243.080, 275.040], ["M9", 243.080, 277.040], ["M9", 243.080, 279.040], ["M9", 243.080, 281.040]]

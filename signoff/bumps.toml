# Written by flow/bumps.tcl from the floorplan: 5 x 4 bumps at 50.0 um, pads of 25.0 um.
[power]
sources.VDD = [
  ["M9", 47.620, 4.000],
  ["M9", 47.620, 5.000],
  ["M9", 47.620, 6.000],
  ["M9", 47.620, 7.000],
  ["M9", 47.620, 8.000],
  ["M9", 47.620, 9.000],
  ["M9", 47.620, 10.000],
  ["M9", 47.620, 11.000],
  ["M9", 47.620, 12.000],
  ["M9", 47.620, 13.000],
  ["M9", 47.620, 14.000],
  ["M9", 47.620, 15.000],
  ["M9", 47.620, 16.000],
  ["M9", 47.620, 17.000],
  ["M9", 47.620, 18.000],
  ["M9", 47.620, 19.000],
  ["M9", 47.620, 20.000],
  ["M9", 47.620, 21.000],
  ["M9", 47.620, 22.000],
  ["M9", 47.620, 23.000],
  ["M9", 47.620, 24.000],
  ["M9", 47.620, 25.000],
  ["M9", 47.620, 26.000],
  ["M9", 47.620, 27.000],
  ["M9", 47.620, 28.000],
  ["M9", 39.620, 4.000],
  ["M9", 39.620, 5.000],
  ["M9", 39.620, 6.000],
  ["M9", 39.620, 7.000],
  ["M9", 39.620, 8.000],
  ["M9", 39.620, 9.000],
  ["M9", 39.620, 10.000],
  ["M9", 39.620, 11.000],
  ["M9", 39.620, 12.000],
  ["M9", 39.620, 13.000],
  ["M9", 39.620, 14.000],
  ["M9", 39.620, 15.000],
  ["M9", 39.620, 16.000],
  ["M9", 39.620, 17.000],
  ["M9", 39.620, 18.000],
  ["M9", 39.620, 19.000],
  ["M9", 39.620, 20.000],
  ["M9", 39.620, 21.000],
  ["M9", 39.620, 22.000],
  ["M9", 39.620, 23.000],
  ["M9", 39.620, 24.000],
  ["M9", 39.620, 25.000],
  ["M9", 39.620, 26.000],
  ["M9", 39.620, 27.000],
  ["M9", 39.620, 28.000],
  ["M9", 31.620, 4.000],
  ["M9", 31.620, 5.000],
  ["M9", 31.620, 6.000],
  ["M9", 31.620, 7.000],
  ["M9", 31.620, 8.000],
  ["M9", 31.620, 9.000],
  ["M9", 31.620, 10.000],
  ["M9", 31.620, 11.000],
  ["M9", 31.620, 12.000],
  ["M9", 31.620, 13.000],
  ["M9", 31.620, 14.000],
  ["M9", 31.620, 15.000],
  ["M9", 31.620, 16.000],
  ["M9", 31.620, 17.000],
  ["M9", 31.620, 18.000],
  ["M9", 31.620, 19.000],
  ["M9", 31.620, 20.000],
  ["M9", 31.620, 21.000],
  ["M9", 31.620, 22.000],
  ["M9", 31.620, 23.000],
  ["M9", 31.620, 24.000],
  ["M9", 31.620, 25.000],
  ["M9", 31.620, 26.000],
  ["M9", 31.620, 27.000],
  ["M9", 31.620, 28.000],
  ["M9", 23.620, 4.000],
  ["M9", 23.620, 5.000],
  ["M9", 23.620, 6.000],
  ["M9", 23.620, 7.000],
  ["M9", 23.620, 8.000],
  ["M9", 23.620, 9.000],
  ["M9", 23.620, 10.000],
  ["M9", 23.620, 11.000],
  ["M9", 23.620, 12.000],
  ["M9", 23.620, 13.000],
  ["M9", 23.620, 14.000],
  ["M9", 23.620, 15.000],
  ["M9", 23.620, 16.000],
  ["M9", 23.620, 17.000],
  ["M9", 23.620, 18.000],
  ["M9", 23.620, 19.000],
  ["M9", 23.620, 20.000],
  ["M9", 23.620, 21.000],
  ["M9", 23.620, 22.000],
  ["M9", 23.620, 23.000],
  ["M9", 23.620, 24.000],
  ["M9", 23.620, 25.000],
  ["M9", 23.620, 26.000],
  ["M9", 23.620, 27.000],
  ["M9", 23.620, 28.000],
  ["M9", 143.620, 4.000],
  ["M9", 143.620, 5.000],
  ["M9", 143.620, 6.000],
  ["M9", 143.620, 7.000],
  ["M9", 143.620, 8.000],
  ["M9", 143.620, 9.000],
  ["M9", 143.620, 10.000],
  ["M9", 143.620, 11.000],
  ["M9", 143.620, 12.000],
  ["M9", 143.620, 13.000],
  ["M9", 143.620, 14.000],
  ["M9", 143.620, 15.000],
  ["M9", 143.620, 16.000],
  ["M9", 143.620, 17.000],
  ["M9", 143.620, 18.000],
  ["M9", 143.620, 19.000],
  ["M9", 143.620, 20.000],
  ["M9", 143.620, 21.000],
  ["M9", 143.620, 22.000],
  ["M9", 143.620, 23.000],
  ["M9", 143.620, 24.000],
  ["M9", 143.620, 25.000],
  ["M9", 143.620, 26.000],
  ["M9", 143.620, 27.000],
  ["M9", 143.620, 28.000],
  ["M9", 135.620, 4.000],
  ["M9", 135.620, 5.000],
  ["M9", 135.620, 6.000],
  ["M9", 135.620, 7.000],
  ["M9", 135.620, 8.000],
  ["M9", 135.620, 9.000],
  ["M9", 135.620, 10.000],
  ["M9", 135.620, 11.000],
  ["M9", 135.620, 12.000],
  ["M9", 135.620, 13.000],
  ["M9", 135.620, 14.000],
  ["M9", 135.620, 15.000],
  ["M9", 135.620, 16.000],
  ["M9", 135.620, 17.000],
  ["M9", 135.620, 18.000],
  ["M9", 135.620, 19.000],
  ["M9", 135.620, 20.000],
  ["M9", 135.620, 21.000],
  ["M9", 135.620, 22.000],
  ["M9", 135.620, 23.000],
  ["M9", 135.620, 24.000],
  ["M9", 135.620, 25.000],
  ["M9", 135.620, 26.000],
  ["M9", 135.620, 27.000],
  ["M9", 135.620, 28.000],
  ["M9", 127.620, 4.000],
  ["M9", 127.620, 5.000],
  ["M9", 127.620, 6.000],
  ["M9", 127.620, 7.000],
  ["M9", 127.620, 8.000],
  ["M9", 127.620, 9.000],
  ["M9", 127.620, 10.000],
  ["M9", 127.620, 11.000],
  ["M9", 127.620, 12.000],
  ["M9", 127.620, 13.000],
  ["M9", 127.620, 14.000],
  ["M9", 127.620, 15.000],
  ["M9", 127.620, 16.000],
  ["M9", 127.620, 17.000],
  ["M9", 127.620, 18.000],
  ["M9", 127.620, 19.000],
  ["M9", 127.620, 20.000],
  ["M9", 127.620, 21.000],
  ["M9", 127.620, 22.000],
  ["M9", 127.620, 23.000],
  ["M9", 127.620, 24.000],
  ["M9", 127.620, 25.000],
  ["M9", 127.620, 26.000],
  ["M9", 127.620, 27.000],
  ["M9", 127.620, 28.000],
  ["M9", 247.620, 4.000],
  ["M9", 247.620, 5.000],
  ["M9", 247.620, 6.000],
  ["M9", 247.620, 7.000],
  ["M9", 247.620, 8.000],
  ["M9", 247.620, 9.000],
  ["M9", 247.620, 10.000],
  ["M9", 247.620, 11.000],
  ["M9", 247.620, 12.000],
  ["M9", 247.620, 13.000],
  ["M9", 247.620, 14.000],
  ["M9", 247.620, 15.000],
  ["M9", 247.620, 16.000],
  ["M9", 247.620, 17.000],
  ["M9", 247.620, 18.000],
  ["M9", 247.620, 19.000],
  ["M9", 247.620, 20.000],
  ["M9", 247.620, 21.000],
  ["M9", 247.620, 22.000],
  ["M9", 247.620, 23.000],
  ["M9", 247.620, 24.000],
  ["M9", 247.620, 25.000],
  ["M9", 247.620, 26.000],
  ["M9", 247.620, 27.000],
  ["M9", 247.620, 28.000],
  ["M9", 239.620, 4.000],
  ["M9", 239.620, 5.000],
  ["M9", 239.620, 6.000],
  ["M9", 239.620, 7.000],
  ["M9", 239.620, 8.000],
  ["M9", 239.620, 9.000],
  ["M9", 239.620, 10.000],
  ["M9", 239.620, 11.000],
  ["M9", 239.620, 12.000],
  ["M9", 239.620, 13.000],
  ["M9", 239.620, 14.000],
  ["M9", 239.620, 15.000],
  ["M9", 239.620, 16.000],
  ["M9", 239.620, 17.000],
  ["M9", 239.620, 18.000],
  ["M9", 239.620, 19.000],
  ["M9", 239.620, 20.000],
  ["M9", 239.620, 21.000],
  ["M9", 239.620, 22.000],
  ["M9", 239.620, 23.000],
  ["M9", 239.620, 24.000],
  ["M9", 239.620, 25.000],
  ["M9", 239.620, 26.000],
  ["M9", 239.620, 27.000],
  ["M9", 239.620, 28.000],
  ["M9", 231.620, 4.000],
  ["M9", 231.620, 5.000],
  ["M9", 231.620, 6.000],
  ["M9", 231.620, 7.000],
  ["M9", 231.620, 8.000],
  ["M9", 231.620, 9.000],
  ["M9", 231.620, 10.000],
  ["M9", 231.620, 11.000],
  ["M9", 231.620, 12.000],
  ["M9", 231.620, 13.000],
  ["M9", 231.620, 14.000],
  ["M9", 231.620, 15.000],
  ["M9", 231.620, 16.000],
  ["M9", 231.620, 17.000],
  ["M9", 231.620, 18.000],
  ["M9", 231.620, 19.000],
  ["M9", 231.620, 20.000],
  ["M9", 231.620, 21.000],
  ["M9", 231.620, 22.000],
  ["M9", 231.620, 23.000],
  ["M9", 231.620, 24.000],
  ["M9", 231.620, 25.000],
  ["M9", 231.620, 26.000],
  ["M9", 231.620, 27.000],
  ["M9", 231.620, 28.000],
  ["M9", 223.620, 4.000],
  ["M9", 223.620, 5.000],
  ["M9", 223.620, 6.000],
  ["M9", 223.620, 7.000],
  ["M9", 223.620, 8.000],
  ["M9", 223.620, 9.000],
  ["M9", 223.620, 10.000],
  ["M9", 223.620, 11.000],
  ["M9", 223.620, 12.000],
  ["M9", 223.620, 13.000],
  ["M9", 223.620, 14.000],
  ["M9", 223.620, 15.000],
  ["M9", 223.620, 16.000],
  ["M9", 223.620, 17.000],
  ["M9", 223.620, 18.000],
  ["M9", 223.620, 19.000],
  ["M9", 223.620, 20.000],
  ["M9", 223.620, 21.000],
  ["M9", 223.620, 22.000],
  ["M9", 223.620, 23.000],
  ["M9", 223.620, 24.000],
  ["M9", 223.620, 25.000],
  ["M9", 223.620, 26.000],
  ["M9", 223.620, 27.000],
  ["M9", 223.620, 28.000],
  ["M9", 95.620, 54.000],
  ["M9", 95.620, 55.000],
  ["M9", 95.620, 56.000],
  ["M9", 95.620, 57.000],
  ["M9", 95.620, 58.000],
  ["M9", 95.620, 59.000],
  ["M9", 95.620, 60.000],
  ["M9", 95.620, 61.000],
  ["M9", 95.620, 62.000],
  ["M9", 95.620, 63.000],
  ["M9", 95.620, 64.000],
  ["M9", 95.620, 65.000],
  ["M9", 95.620, 66.000],
  ["M9", 95.620, 67.000],
  ["M9", 95.620, 68.000],
  ["M9", 95.620, 69.000],
  ["M9", 95.620, 70.000],
  ["M9", 95.620, 71.000],
  ["M9", 95.620, 72.000],
  ["M9", 95.620, 73.000],
  ["M9", 95.620, 74.000],
  ["M9", 95.620, 75.000],
  ["M9", 95.620, 76.000],
  ["M9", 95.620, 77.000],
  ["M9", 95.620, 78.000],
  ["M9", 87.620, 54.000],
  ["M9", 87.620, 55.000],
  ["M9", 87.620, 56.000],
  ["M9", 87.620, 57.000],
  ["M9", 87.620, 58.000],
  ["M9", 87.620, 59.000],
  ["M9", 87.620, 60.000],
  ["M9", 87.620, 61.000],
  ["M9", 87.620, 62.000],
  ["M9", 87.620, 63.000],
  ["M9", 87.620, 64.000],
  ["M9", 87.620, 65.000],
  ["M9", 87.620, 66.000],
  ["M9", 87.620, 67.000],
  ["M9", 87.620, 68.000],
  ["M9", 87.620, 69.000],
  ["M9", 87.620, 70.000],
  ["M9", 87.620, 71.000],
  ["M9", 87.620, 72.000],
  ["M9", 87.620, 73.000],
  ["M9", 87.620, 74.000],
  ["M9", 87.620, 75.000],
  ["M9", 87.620, 76.000],
  ["M9", 87.620, 77.000],
  ["M9", 87.620, 78.000],
  ["M9", 79.620, 54.000],
  ["M9", 79.620, 55.000],
  ["M9", 79.620, 56.000],
  ["M9", 79.620, 57.000],
  ["M9", 79.620, 58.000],
  ["M9", 79.620, 59.000],
  ["M9", 79.620, 60.000],
  ["M9", 79.620, 61.000],
  ["M9", 79.620, 62.000],
  ["M9", 79.620, 63.000],
  ["M9", 79.620, 64.000],
  ["M9", 79.620, 65.000],
  ["M9", 79.620, 66.000],
  ["M9", 79.620, 67.000],
  ["M9", 79.620, 68.000],
  ["M9", 79.620, 69.000],
  ["M9", 79.620, 70.000],
  ["M9", 79.620, 71.000],
  ["M9", 79.620, 72.000],
  ["M9", 79.620, 73.000],
  ["M9", 79.620, 74.000],
  ["M9", 79.620, 75.000],
  ["M9", 79.620, 76.000],
  ["M9", 79.620, 77.000],
  ["M9", 79.620, 78.000],
  ["M9", 199.620, 54.000],
  ["M9", 199.620, 55.000],
  ["M9", 199.620, 56.000],
  ["M9", 199.620, 57.000],
  ["M9", 199.620, 58.000],
  ["M9", 199.620, 59.000],
  ["M9", 199.620, 60.000],
  ["M9", 199.620, 61.000],
  ["M9", 199.620, 62.000],
  ["M9", 199.620, 63.000],
  ["M9", 199.620, 64.000],
  ["M9", 199.620, 65.000],
  ["M9", 199.620, 66.000],
  ["M9", 199.620, 67.000],
  ["M9", 199.620, 68.000],
  ["M9", 199.620, 69.000],
  ["M9", 199.620, 70.000],
  ["M9", 199.620, 71.000],
  ["M9", 199.620, 72.000],
  ["M9", 199.620, 73.000],
  ["M9", 199.620, 74.000],
  ["M9", 199.620, 75.000],
  ["M9", 199.620, 76.000],
  ["M9", 199.620, 77.000],
  ["M9", 199.620, 78.000],
  ["M9", 191.620, 54.000],
  ["M9", 191.620, 55.000],
  ["M9", 191.620, 56.000],
  ["M9", 191.620, 57.000],
  ["M9", 191.620, 58.000],
  ["M9", 191.620, 59.000],
  ["M9", 191.620, 60.000],
  ["M9", 191.620, 61.000],
  ["M9", 191.620, 62.000],
  ["M9", 191.620, 63.000],
  ["M9", 191.620, 64.000],
  ["M9", 191.620, 65.000],
  ["M9", 191.620, 66.000],
  ["M9", 191.620, 67.000],
  ["M9", 191.620, 68.000],
  ["M9", 191.620, 69.000],
  ["M9", 191.620, 70.000],
  ["M9", 191.620, 71.000],
  ["M9", 191.620, 72.000],
  ["M9", 191.620, 73.000],
  ["M9", 191.620, 74.000],
  ["M9", 191.620, 75.000],
  ["M9", 191.620, 76.000],
  ["M9", 191.620, 77.000],
  ["M9", 191.620, 78.000],
  ["M9", 183.620, 54.000],
  ["M9", 183.620, 55.000],
  ["M9", 183.620, 56.000],
  ["M9", 183.620, 57.000],
  ["M9", 183.620, 58.000],
  ["M9", 183.620, 59.000],
  ["M9", 183.620, 60.000],
  ["M9", 183.620, 61.000],
  ["M9", 183.620, 62.000],
  ["M9", 183.620, 63.000],
  ["M9", 183.620, 64.000],
  ["M9", 183.620, 65.000],
  ["M9", 183.620, 66.000],
  ["M9", 183.620, 67.000],
  ["M9", 183.620, 68.000],
  ["M9", 183.620, 69.000],
  ["M9", 183.620, 70.000],
  ["M9", 183.620, 71.000],
  ["M9", 183.620, 72.000],
  ["M9", 183.620, 73.000],
  ["M9", 183.620, 74.000],
  ["M9", 183.620, 75.000],
  ["M9", 183.620, 76.000],
  ["M9", 183.620, 77.000],
  ["M9", 183.620, 78.000],
  ["M9", 175.620, 54.000],
  ["M9", 175.620, 55.000],
  ["M9", 175.620, 56.000],
  ["M9", 175.620, 57.000],
  ["M9", 175.620, 58.000],
  ["M9", 175.620, 59.000],
  ["M9", 175.620, 60.000],
  ["M9", 175.620, 61.000],
  ["M9", 175.620, 62.000],
  ["M9", 175.620, 63.000],
  ["M9", 175.620, 64.000],
  ["M9", 175.620, 65.000],
  ["M9", 175.620, 66.000],
  ["M9", 175.620, 67.000],
  ["M9", 175.620, 68.000],
  ["M9", 175.620, 69.000],
  ["M9", 175.620, 70.000],
  ["M9", 175.620, 71.000],
  ["M9", 175.620, 72.000],
  ["M9", 175.620, 73.000],
  ["M9", 175.620, 74.000],
  ["M9", 175.620, 75.000],
  ["M9", 175.620, 76.000],
  ["M9", 175.620, 77.000],
  ["M9", 175.620, 78.000],
  ["M9", 47.620, 104.000],
  ["M9", 47.620, 105.000],
  ["M9", 47.620, 106.000],
  ["M9", 47.620, 107.000],
  ["M9", 47.620, 108.000],
  ["M9", 47.620, 109.000],
  ["M9", 47.620, 110.000],
  ["M9", 47.620, 111.000],
  ["M9", 47.620, 112.000],
  ["M9", 47.620, 113.000],
  ["M9", 47.620, 114.000],
  ["M9", 47.620, 115.000],
  ["M9", 47.620, 116.000],
  ["M9", 47.620, 117.000],
  ["M9", 47.620, 118.000],
  ["M9", 47.620, 119.000],
  ["M9", 47.620, 120.000],
  ["M9", 47.620, 121.000],
  ["M9", 47.620, 122.000],
  ["M9", 47.620, 123.000],
  ["M9", 47.620, 124.000],
  ["M9", 47.620, 125.000],
  ["M9", 47.620, 126.000],
  ["M9", 47.620, 127.000],
  ["M9", 47.620, 128.000],
  ["M9", 39.620, 104.000],
  ["M9", 39.620, 105.000],
  ["M9", 39.620, 106.000],
  ["M9", 39.620, 107.000],
  ["M9", 39.620, 108.000],
  ["M9", 39.620, 109.000],
  ["M9", 39.620, 110.000],
  ["M9", 39.620, 111.000],
  ["M9", 39.620, 112.000],
  ["M9", 39.620, 113.000],
  ["M9", 39.620, 114.000],
  ["M9", 39.620, 115.000],
  ["M9", 39.620, 116.000],
  ["M9", 39.620, 117.000],
  ["M9", 39.620, 118.000],
  ["M9", 39.620, 119.000],
  ["M9", 39.620, 120.000],
  ["M9", 39.620, 121.000],
  ["M9", 39.620, 122.000],
  ["M9", 39.620, 123.000],
  ["M9", 39.620, 124.000],
  ["M9", 39.620, 125.000],
  ["M9", 39.620, 126.000],
  ["M9", 39.620, 127.000],
  ["M9", 39.620, 128.000],
  ["M9", 31.620, 104.000],
  ["M9", 31.620, 105.000],
  ["M9", 31.620, 106.000],
  ["M9", 31.620, 107.000],
  ["M9", 31.620, 108.000],
  ["M9", 31.620, 109.000],
  ["M9", 31.620, 110.000],
  ["M9", 31.620, 111.000],
  ["M9", 31.620, 112.000],
  ["M9", 31.620, 113.000],
  ["M9", 31.620, 114.000],
  ["M9", 31.620, 115.000],
  ["M9", 31.620, 116.000],
  ["M9", 31.620, 117.000],
  ["M9", 31.620, 118.000],
  ["M9", 31.620, 119.000],
  ["M9", 31.620, 120.000],
  ["M9", 31.620, 121.000],
  ["M9", 31.620, 122.000],
  ["M9", 31.620, 123.000],
  ["M9", 31.620, 124.000],
  ["M9", 31.620, 125.000],
  ["M9", 31.620, 126.000],
  ["M9", 31.620, 127.000],
  ["M9", 31.620, 128.000],
  ["M9", 23.620, 104.000],
  ["M9", 23.620, 105.000],
  ["M9", 23.620, 106.000],
  ["M9", 23.620, 107.000],
  ["M9", 23.620, 108.000],
  ["M9", 23.620, 109.000],
  ["M9", 23.620, 110.000],
  ["M9", 23.620, 111.000],
  ["M9", 23.620, 112.000],
  ["M9", 23.620, 113.000],
  ["M9", 23.620, 114.000],
  ["M9", 23.620, 115.000],
  ["M9", 23.620, 116.000],
  ["M9", 23.620, 117.000],
  ["M9", 23.620, 118.000],
  ["M9", 23.620, 119.000],
  ["M9", 23.620, 120.000],
  ["M9", 23.620, 121.000],
  ["M9", 23.620, 122.000],
  ["M9", 23.620, 123.000],
  ["M9", 23.620, 124.000],
  ["M9", 23.620, 125.000],
  ["M9", 23.620, 126.000],
  ["M9", 23.620, 127.000],
  ["M9", 23.620, 128.000],
  ["M9", 143.620, 104.000],
  ["M9", 143.620, 105.000],
  ["M9", 143.620, 106.000],
  ["M9", 143.620, 107.000],
  ["M9", 143.620, 108.000],
  ["M9", 143.620, 109.000],
  ["M9", 143.620, 110.000],
  ["M9", 143.620, 111.000],
  ["M9", 143.620, 112.000],
  ["M9", 143.620, 113.000],
  ["M9", 143.620, 114.000],
  ["M9", 143.620, 115.000],
  ["M9", 143.620, 116.000],
  ["M9", 143.620, 117.000],
  ["M9", 143.620, 118.000],
  ["M9", 143.620, 119.000],
  ["M9", 143.620, 120.000],
  ["M9", 143.620, 121.000],
  ["M9", 143.620, 122.000],
  ["M9", 143.620, 123.000],
  ["M9", 143.620, 124.000],
  ["M9", 143.620, 125.000],
  ["M9", 143.620, 126.000],
  ["M9", 143.620, 127.000],
  ["M9", 143.620, 128.000],
  ["M9", 135.620, 104.000],
  ["M9", 135.620, 105.000],
  ["M9", 135.620, 106.000],
  ["M9", 135.620, 107.000],
  ["M9", 135.620, 108.000],
  ["M9", 135.620, 109.000],
  ["M9", 135.620, 110.000],
  ["M9", 135.620, 111.000],
  ["M9", 135.620, 112.000],
  ["M9", 135.620, 113.000],
  ["M9", 135.620, 114.000],
  ["M9", 135.620, 115.000],
  ["M9", 135.620, 116.000],
  ["M9", 135.620, 117.000],
  ["M9", 135.620, 118.000],
  ["M9", 135.620, 119.000],
  ["M9", 135.620, 120.000],
  ["M9", 135.620, 121.000],
  ["M9", 135.620, 122.000],
  ["M9", 135.620, 123.000],
  ["M9", 135.620, 124.000],
  ["M9", 135.620, 125.000],
  ["M9", 135.620, 126.000],
  ["M9", 135.620, 127.000],
  ["M9", 135.620, 128.000],
  ["M9", 127.620, 104.000],
  ["M9", 127.620, 105.000],
  ["M9", 127.620, 106.000],
  ["M9", 127.620, 107.000],
  ["M9", 127.620, 108.000],
  ["M9", 127.620, 109.000],
  ["M9", 127.620, 110.000],
  ["M9", 127.620, 111.000],
  ["M9", 127.620, 112.000],
  ["M9", 127.620, 113.000],
  ["M9", 127.620, 114.000],
  ["M9", 127.620, 115.000],
  ["M9", 127.620, 116.000],
  ["M9", 127.620, 117.000],
  ["M9", 127.620, 118.000],
  ["M9", 127.620, 119.000],
  ["M9", 127.620, 120.000],
  ["M9", 127.620, 121.000],
  ["M9", 127.620, 122.000],
  ["M9", 127.620, 123.000],
  ["M9", 127.620, 124.000],
  ["M9", 127.620, 125.000],
  ["M9", 127.620, 126.000],
  ["M9", 127.620, 127.000],
  ["M9", 127.620, 128.000],
  ["M9", 247.620, 104.000],
  ["M9", 247.620, 105.000],
  ["M9", 247.620, 106.000],
  ["M9", 247.620, 107.000],
  ["M9", 247.620, 108.000],
  ["M9", 247.620, 109.000],
  ["M9", 247.620, 110.000],
  ["M9", 247.620, 111.000],
  ["M9", 247.620, 112.000],
  ["M9", 247.620, 113.000],
  ["M9", 247.620, 114.000],
  ["M9", 247.620, 115.000],
  ["M9", 247.620, 116.000],
  ["M9", 247.620, 117.000],
  ["M9", 247.620, 118.000],
  ["M9", 247.620, 119.000],
  ["M9", 247.620, 120.000],
  ["M9", 247.620, 121.000],
  ["M9", 247.620, 122.000],
  ["M9", 247.620, 123.000],
  ["M9", 247.620, 124.000],
  ["M9", 247.620, 125.000],
  ["M9", 247.620, 126.000],
  ["M9", 247.620, 127.000],
  ["M9", 247.620, 128.000],
  ["M9", 239.620, 104.000],
  ["M9", 239.620, 105.000],
  ["M9", 239.620, 106.000],
  ["M9", 239.620, 107.000],
  ["M9", 239.620, 108.000],
  ["M9", 239.620, 109.000],
  ["M9", 239.620, 110.000],
  ["M9", 239.620, 111.000],
  ["M9", 239.620, 112.000],
  ["M9", 239.620, 113.000],
  ["M9", 239.620, 114.000],
  ["M9", 239.620, 115.000],
  ["M9", 239.620, 116.000],
  ["M9", 239.620, 117.000],
  ["M9", 239.620, 118.000],
  ["M9", 239.620, 119.000],
  ["M9", 239.620, 120.000],
  ["M9", 239.620, 121.000],
  ["M9", 239.620, 122.000],
  ["M9", 239.620, 123.000],
  ["M9", 239.620, 124.000],
  ["M9", 239.620, 125.000],
  ["M9", 239.620, 126.000],
  ["M9", 239.620, 127.000],
  ["M9", 239.620, 128.000],
  ["M9", 231.620, 104.000],
  ["M9", 231.620, 105.000],
  ["M9", 231.620, 106.000],
  ["M9", 231.620, 107.000],
  ["M9", 231.620, 108.000],
  ["M9", 231.620, 109.000],
  ["M9", 231.620, 110.000],
  ["M9", 231.620, 111.000],
  ["M9", 231.620, 112.000],
  ["M9", 231.620, 113.000],
  ["M9", 231.620, 114.000],
  ["M9", 231.620, 115.000],
  ["M9", 231.620, 116.000],
  ["M9", 231.620, 117.000],
  ["M9", 231.620, 118.000],
  ["M9", 231.620, 119.000],
  ["M9", 231.620, 120.000],
  ["M9", 231.620, 121.000],
  ["M9", 231.620, 122.000],
  ["M9", 231.620, 123.000],
  ["M9", 231.620, 124.000],
  ["M9", 231.620, 125.000],
  ["M9", 231.620, 126.000],
  ["M9", 231.620, 127.000],
  ["M9", 231.620, 128.000],
  ["M9", 223.620, 104.000],
  ["M9", 223.620, 105.000],
  ["M9", 223.620, 106.000],
  ["M9", 223.620, 107.000],
  ["M9", 223.620, 108.000],
  ["M9", 223.620, 109.000],
  ["M9", 223.620, 110.000],
  ["M9", 223.620, 111.000],
  ["M9", 223.620, 112.000],
  ["M9", 223.620, 113.000],
  ["M9", 223.620, 114.000],
  ["M9", 223.620, 115.000],
  ["M9", 223.620, 116.000],
  ["M9", 223.620, 117.000],
  ["M9", 223.620, 118.000],
  ["M9", 223.620, 119.000],
  ["M9", 223.620, 120.000],
  ["M9", 223.620, 121.000],
  ["M9", 223.620, 122.000],
  ["M9", 223.620, 123.000],
  ["M9", 223.620, 124.000],
  ["M9", 223.620, 125.000],
  ["M9", 223.620, 126.000],
  ["M9", 223.620, 127.000],
  ["M9", 223.620, 128.000],
  ["M9", 95.620, 154.000],
  ["M9", 95.620, 155.000],
  ["M9", 95.620, 156.000],
  ["M9", 95.620, 157.000],
  ["M9", 95.620, 158.000],
  ["M9", 95.620, 159.000],
  ["M9", 95.620, 160.000],
  ["M9", 95.620, 161.000],
  ["M9", 95.620, 162.000],
  ["M9", 95.620, 163.000],
  ["M9", 95.620, 164.000],
  ["M9", 95.620, 165.000],
  ["M9", 95.620, 166.000],
  ["M9", 95.620, 167.000],
  ["M9", 95.620, 168.000],
  ["M9", 95.620, 169.000],
  ["M9", 95.620, 170.000],
  ["M9", 95.620, 171.000],
  ["M9", 95.620, 172.000],
  ["M9", 95.620, 173.000],
  ["M9", 95.620, 174.000],
  ["M9", 95.620, 175.000],
  ["M9", 95.620, 176.000],
  ["M9", 95.620, 177.000],
  ["M9", 95.620, 178.000],
  ["M9", 87.620, 154.000],
  ["M9", 87.620, 155.000],
  ["M9", 87.620, 156.000],
  ["M9", 87.620, 157.000],
  ["M9", 87.620, 158.000],
  ["M9", 87.620, 159.000],
  ["M9", 87.620, 160.000],
  ["M9", 87.620, 161.000],
  ["M9", 87.620, 162.000],
  ["M9", 87.620, 163.000],
  ["M9", 87.620, 164.000],
  ["M9", 87.620, 165.000],
  ["M9", 87.620, 166.000],
  ["M9", 87.620, 167.000],
  ["M9", 87.620, 168.000],
  ["M9", 87.620, 169.000],
  ["M9", 87.620, 170.000],
  ["M9", 87.620, 171.000],
  ["M9", 87.620, 172.000],
  ["M9", 87.620, 173.000],
  ["M9", 87.620, 174.000],
  ["M9", 87.620, 175.000],
  ["M9", 87.620, 176.000],
  ["M9", 87.620, 177.000],
  ["M9", 87.620, 178.000],
  ["M9", 79.620, 154.000],
  ["M9", 79.620, 155.000],
  ["M9", 79.620, 156.000],
  ["M9", 79.620, 157.000],
  ["M9", 79.620, 158.000],
  ["M9", 79.620, 159.000],
  ["M9", 79.620, 160.000],
  ["M9", 79.620, 161.000],
  ["M9", 79.620, 162.000],
  ["M9", 79.620, 163.000],
  ["M9", 79.620, 164.000],
  ["M9", 79.620, 165.000],
  ["M9", 79.620, 166.000],
  ["M9", 79.620, 167.000],
  ["M9", 79.620, 168.000],
  ["M9", 79.620, 169.000],
  ["M9", 79.620, 170.000],
  ["M9", 79.620, 171.000],
  ["M9", 79.620, 172.000],
  ["M9", 79.620, 173.000],
  ["M9", 79.620, 174.000],
  ["M9", 79.620, 175.000],
  ["M9", 79.620, 176.000],
  ["M9", 79.620, 177.000],
  ["M9", 79.620, 178.000],
  ["M9", 199.620, 154.000],
  ["M9", 199.620, 155.000],
  ["M9", 199.620, 156.000],
  ["M9", 199.620, 157.000],
  ["M9", 199.620, 158.000],
  ["M9", 199.620, 159.000],
  ["M9", 199.620, 160.000],
  ["M9", 199.620, 161.000],
  ["M9", 199.620, 162.000],
  ["M9", 199.620, 163.000],
  ["M9", 199.620, 164.000],
  ["M9", 199.620, 165.000],
  ["M9", 199.620, 166.000],
  ["M9", 199.620, 167.000],
  ["M9", 199.620, 168.000],
  ["M9", 199.620, 169.000],
  ["M9", 199.620, 170.000],
  ["M9", 199.620, 171.000],
  ["M9", 199.620, 172.000],
  ["M9", 199.620, 173.000],
  ["M9", 199.620, 174.000],
  ["M9", 199.620, 175.000],
  ["M9", 199.620, 176.000],
  ["M9", 199.620, 177.000],
  ["M9", 199.620, 178.000],
  ["M9", 191.620, 154.000],
  ["M9", 191.620, 155.000],
  ["M9", 191.620, 156.000],
  ["M9", 191.620, 157.000],
  ["M9", 191.620, 158.000],
  ["M9", 191.620, 159.000],
  ["M9", 191.620, 160.000],
  ["M9", 191.620, 161.000],
  ["M9", 191.620, 162.000],
  ["M9", 191.620, 163.000],
  ["M9", 191.620, 164.000],
  ["M9", 191.620, 165.000],
  ["M9", 191.620, 166.000],
  ["M9", 191.620, 167.000],
  ["M9", 191.620, 168.000],
  ["M9", 191.620, 169.000],
  ["M9", 191.620, 170.000],
  ["M9", 191.620, 171.000],
  ["M9", 191.620, 172.000],
  ["M9", 191.620, 173.000],
  ["M9", 191.620, 174.000],
  ["M9", 191.620, 175.000],
  ["M9", 191.620, 176.000],
  ["M9", 191.620, 177.000],
  ["M9", 191.620, 178.000],
  ["M9", 183.620, 154.000],
  ["M9", 183.620, 155.000],
  ["M9", 183.620, 156.000],
  ["M9", 183.620, 157.000],
  ["M9", 183.620, 158.000],
  ["M9", 183.620, 159.000],
  ["M9", 183.620, 160.000],
  ["M9", 183.620, 161.000],
  ["M9", 183.620, 162.000],
  ["M9", 183.620, 163.000],
  ["M9", 183.620, 164.000],
  ["M9", 183.620, 165.000],
  ["M9", 183.620, 166.000],
  ["M9", 183.620, 167.000],
  ["M9", 183.620, 168.000],
  ["M9", 183.620, 169.000],
  ["M9", 183.620, 170.000],
  ["M9", 183.620, 171.000],
  ["M9", 183.620, 172.000],
  ["M9", 183.620, 173.000],
  ["M9", 183.620, 174.000],
  ["M9", 183.620, 175.000],
  ["M9", 183.620, 176.000],
  ["M9", 183.620, 177.000],
  ["M9", 183.620, 178.000],
  ["M9", 175.620, 154.000],
  ["M9", 175.620, 155.000],
  ["M9", 175.620, 156.000],
  ["M9", 175.620, 157.000],
  ["M9", 175.620, 158.000],
  ["M9", 175.620, 159.000],
  ["M9", 175.620, 160.000],
  ["M9", 175.620, 161.000],
  ["M9", 175.620, 162.000],
  ["M9", 175.620, 163.000],
  ["M9", 175.620, 164.000],
  ["M9", 175.620, 165.000],
  ["M9", 175.620, 166.000],
  ["M9", 175.620, 167.000],
  ["M9", 175.620, 168.000],
  ["M9", 175.620, 169.000],
  ["M9", 175.620, 170.000],
  ["M9", 175.620, 171.000],
  ["M9", 175.620, 172.000],
  ["M9", 175.620, 173.000],
  ["M9", 175.620, 174.000],
  ["M9", 175.620, 175.000],
  ["M9", 175.620, 176.000],
  ["M9", 175.620, 177.000],
  ["M9", 175.620, 178.000],
]
sources.VSS = [
  ["M9", 99.620, 4.000],
  ["M9", 99.620, 5.000],
  ["M9", 99.620, 6.000],
  ["M9", 99.620, 7.000],
  ["M9", 99.620, 8.000],
  ["M9", 99.620, 9.000],
  ["M9", 99.620, 10.000],
  ["M9", 99.620, 11.000],
  ["M9", 99.620, 12.000],
  ["M9", 99.620, 13.000],
  ["M9", 99.620, 14.000],
  ["M9", 99.620, 15.000],
  ["M9", 99.620, 16.000],
  ["M9", 99.620, 17.000],
  ["M9", 99.620, 18.000],
  ["M9", 99.620, 19.000],
  ["M9", 99.620, 20.000],
  ["M9", 99.620, 21.000],
  ["M9", 99.620, 22.000],
  ["M9", 99.620, 23.000],
  ["M9", 99.620, 24.000],
  ["M9", 99.620, 25.000],
  ["M9", 99.620, 26.000],
  ["M9", 99.620, 27.000],
  ["M9", 99.620, 28.000],
  ["M9", 91.620, 4.000],
  ["M9", 91.620, 5.000],
  ["M9", 91.620, 6.000],
  ["M9", 91.620, 7.000],
  ["M9", 91.620, 8.000],
  ["M9", 91.620, 9.000],
  ["M9", 91.620, 10.000],
  ["M9", 91.620, 11.000],
  ["M9", 91.620, 12.000],
  ["M9", 91.620, 13.000],
  ["M9", 91.620, 14.000],
  ["M9", 91.620, 15.000],
  ["M9", 91.620, 16.000],
  ["M9", 91.620, 17.000],
  ["M9", 91.620, 18.000],
  ["M9", 91.620, 19.000],
  ["M9", 91.620, 20.000],
  ["M9", 91.620, 21.000],
  ["M9", 91.620, 22.000],
  ["M9", 91.620, 23.000],
  ["M9", 91.620, 24.000],
  ["M9", 91.620, 25.000],
  ["M9", 91.620, 26.000],
  ["M9", 91.620, 27.000],
  ["M9", 91.620, 28.000],
  ["M9", 83.620, 4.000],
  ["M9", 83.620, 5.000],
  ["M9", 83.620, 6.000],
  ["M9", 83.620, 7.000],
  ["M9", 83.620, 8.000],
  ["M9", 83.620, 9.000],
  ["M9", 83.620, 10.000],
  ["M9", 83.620, 11.000],
  ["M9", 83.620, 12.000],
  ["M9", 83.620, 13.000],
  ["M9", 83.620, 14.000],
  ["M9", 83.620, 15.000],
  ["M9", 83.620, 16.000],
  ["M9", 83.620, 17.000],
  ["M9", 83.620, 18.000],
  ["M9", 83.620, 19.000],
  ["M9", 83.620, 20.000],
  ["M9", 83.620, 21.000],
  ["M9", 83.620, 22.000],
  ["M9", 83.620, 23.000],
  ["M9", 83.620, 24.000],
  ["M9", 83.620, 25.000],
  ["M9", 83.620, 26.000],
  ["M9", 83.620, 27.000],
  ["M9", 83.620, 28.000],
  ["M9", 75.620, 4.000],
  ["M9", 75.620, 5.000],
  ["M9", 75.620, 6.000],
  ["M9", 75.620, 7.000],
  ["M9", 75.620, 8.000],
  ["M9", 75.620, 9.000],
  ["M9", 75.620, 10.000],
  ["M9", 75.620, 11.000],
  ["M9", 75.620, 12.000],
  ["M9", 75.620, 13.000],
  ["M9", 75.620, 14.000],
  ["M9", 75.620, 15.000],
  ["M9", 75.620, 16.000],
  ["M9", 75.620, 17.000],
  ["M9", 75.620, 18.000],
  ["M9", 75.620, 19.000],
  ["M9", 75.620, 20.000],
  ["M9", 75.620, 21.000],
  ["M9", 75.620, 22.000],
  ["M9", 75.620, 23.000],
  ["M9", 75.620, 24.000],
  ["M9", 75.620, 25.000],
  ["M9", 75.620, 26.000],
  ["M9", 75.620, 27.000],
  ["M9", 75.620, 28.000],
  ["M9", 195.620, 4.000],
  ["M9", 195.620, 5.000],
  ["M9", 195.620, 6.000],
  ["M9", 195.620, 7.000],
  ["M9", 195.620, 8.000],
  ["M9", 195.620, 9.000],
  ["M9", 195.620, 10.000],
  ["M9", 195.620, 11.000],
  ["M9", 195.620, 12.000],
  ["M9", 195.620, 13.000],
  ["M9", 195.620, 14.000],
  ["M9", 195.620, 15.000],
  ["M9", 195.620, 16.000],
  ["M9", 195.620, 17.000],
  ["M9", 195.620, 18.000],
  ["M9", 195.620, 19.000],
  ["M9", 195.620, 20.000],
  ["M9", 195.620, 21.000],
  ["M9", 195.620, 22.000],
  ["M9", 195.620, 23.000],
  ["M9", 195.620, 24.000],
  ["M9", 195.620, 25.000],
  ["M9", 195.620, 26.000],
  ["M9", 195.620, 27.000],
  ["M9", 195.620, 28.000],
  ["M9", 187.620, 4.000],
  ["M9", 187.620, 5.000],
  ["M9", 187.620, 6.000],
  ["M9", 187.620, 7.000],
  ["M9", 187.620, 8.000],
  ["M9", 187.620, 9.000],
  ["M9", 187.620, 10.000],
  ["M9", 187.620, 11.000],
  ["M9", 187.620, 12.000],
  ["M9", 187.620, 13.000],
  ["M9", 187.620, 14.000],
  ["M9", 187.620, 15.000],
  ["M9", 187.620, 16.000],
  ["M9", 187.620, 17.000],
  ["M9", 187.620, 18.000],
  ["M9", 187.620, 19.000],
  ["M9", 187.620, 20.000],
  ["M9", 187.620, 21.000],
  ["M9", 187.620, 22.000],
  ["M9", 187.620, 23.000],
  ["M9", 187.620, 24.000],
  ["M9", 187.620, 25.000],
  ["M9", 187.620, 26.000],
  ["M9", 187.620, 27.000],
  ["M9", 187.620, 28.000],
  ["M9", 179.620, 4.000],
  ["M9", 179.620, 5.000],
  ["M9", 179.620, 6.000],
  ["M9", 179.620, 7.000],
  ["M9", 179.620, 8.000],
  ["M9", 179.620, 9.000],
  ["M9", 179.620, 10.000],
  ["M9", 179.620, 11.000],
  ["M9", 179.620, 12.000],
  ["M9", 179.620, 13.000],
  ["M9", 179.620, 14.000],
  ["M9", 179.620, 15.000],
  ["M9", 179.620, 16.000],
  ["M9", 179.620, 17.000],
  ["M9", 179.620, 18.000],
  ["M9", 179.620, 19.000],
  ["M9", 179.620, 20.000],
  ["M9", 179.620, 21.000],
  ["M9", 179.620, 22.000],
  ["M9", 179.620, 23.000],
  ["M9", 179.620, 24.000],
  ["M9", 179.620, 25.000],
  ["M9", 179.620, 26.000],
  ["M9", 179.620, 27.000],
  ["M9", 179.620, 28.000],
  ["M9", 43.620, 54.000],
  ["M9", 43.620, 55.000],
  ["M9", 43.620, 56.000],
  ["M9", 43.620, 57.000],
  ["M9", 43.620, 58.000],
  ["M9", 43.620, 59.000],
  ["M9", 43.620, 60.000],
  ["M9", 43.620, 61.000],
  ["M9", 43.620, 62.000],
  ["M9", 43.620, 63.000],
  ["M9", 43.620, 64.000],
  ["M9", 43.620, 65.000],
  ["M9", 43.620, 66.000],
  ["M9", 43.620, 67.000],
  ["M9", 43.620, 68.000],
  ["M9", 43.620, 69.000],
  ["M9", 43.620, 70.000],
  ["M9", 43.620, 71.000],
  ["M9", 43.620, 72.000],
  ["M9", 43.620, 73.000],
  ["M9", 43.620, 74.000],
  ["M9", 43.620, 75.000],
  ["M9", 43.620, 76.000],
  ["M9", 43.620, 77.000],
  ["M9", 43.620, 78.000],
  ["M9", 35.620, 54.000],
  ["M9", 35.620, 55.000],
  ["M9", 35.620, 56.000],
  ["M9", 35.620, 57.000],
  ["M9", 35.620, 58.000],
  ["M9", 35.620, 59.000],
  ["M9", 35.620, 60.000],
  ["M9", 35.620, 61.000],
  ["M9", 35.620, 62.000],
  ["M9", 35.620, 63.000],
  ["M9", 35.620, 64.000],
  ["M9", 35.620, 65.000],
  ["M9", 35.620, 66.000],
  ["M9", 35.620, 67.000],
  ["M9", 35.620, 68.000],
  ["M9", 35.620, 69.000],
  ["M9", 35.620, 70.000],
  ["M9", 35.620, 71.000],
  ["M9", 35.620, 72.000],
  ["M9", 35.620, 73.000],
  ["M9", 35.620, 74.000],
  ["M9", 35.620, 75.000],
  ["M9", 35.620, 76.000],
  ["M9", 35.620, 77.000],
  ["M9", 35.620, 78.000],
  ["M9", 27.620, 54.000],
  ["M9", 27.620, 55.000],
  ["M9", 27.620, 56.000],
  ["M9", 27.620, 57.000],
  ["M9", 27.620, 58.000],
  ["M9", 27.620, 59.000],
  ["M9", 27.620, 60.000],
  ["M9", 27.620, 61.000],
  ["M9", 27.620, 62.000],
  ["M9", 27.620, 63.000],
  ["M9", 27.620, 64.000],
  ["M9", 27.620, 65.000],
  ["M9", 27.620, 66.000],
  ["M9", 27.620, 67.000],
  ["M9", 27.620, 68.000],
  ["M9", 27.620, 69.000],
  ["M9", 27.620, 70.000],
  ["M9", 27.620, 71.000],
  ["M9", 27.620, 72.000],
  ["M9", 27.620, 73.000],
  ["M9", 27.620, 74.000],
  ["M9", 27.620, 75.000],
  ["M9", 27.620, 76.000],
  ["M9", 27.620, 77.000],
  ["M9", 27.620, 78.000],
  ["M9", 147.620, 54.000],
  ["M9", 147.620, 55.000],
  ["M9", 147.620, 56.000],
  ["M9", 147.620, 57.000],
  ["M9", 147.620, 58.000],
  ["M9", 147.620, 59.000],
  ["M9", 147.620, 60.000],
  ["M9", 147.620, 61.000],
  ["M9", 147.620, 62.000],
  ["M9", 147.620, 63.000],
  ["M9", 147.620, 64.000],
  ["M9", 147.620, 65.000],
  ["M9", 147.620, 66.000],
  ["M9", 147.620, 67.000],
  ["M9", 147.620, 68.000],
  ["M9", 147.620, 69.000],
  ["M9", 147.620, 70.000],
  ["M9", 147.620, 71.000],
  ["M9", 147.620, 72.000],
  ["M9", 147.620, 73.000],
  ["M9", 147.620, 74.000],
  ["M9", 147.620, 75.000],
  ["M9", 147.620, 76.000],
  ["M9", 147.620, 77.000],
  ["M9", 147.620, 78.000],
  ["M9", 139.620, 54.000],
  ["M9", 139.620, 55.000],
  ["M9", 139.620, 56.000],
  ["M9", 139.620, 57.000],
  ["M9", 139.620, 58.000],
  ["M9", 139.620, 59.000],
  ["M9", 139.620, 60.000],
  ["M9", 139.620, 61.000],
  ["M9", 139.620, 62.000],
  ["M9", 139.620, 63.000],
  ["M9", 139.620, 64.000],
  ["M9", 139.620, 65.000],
  ["M9", 139.620, 66.000],
  ["M9", 139.620, 67.000],
  ["M9", 139.620, 68.000],
  ["M9", 139.620, 69.000],
  ["M9", 139.620, 70.000],
  ["M9", 139.620, 71.000],
  ["M9", 139.620, 72.000],
  ["M9", 139.620, 73.000],
  ["M9", 139.620, 74.000],
  ["M9", 139.620, 75.000],
  ["M9", 139.620, 76.000],
  ["M9", 139.620, 77.000],
  ["M9", 139.620, 78.000],
  ["M9", 131.620, 54.000],
  ["M9", 131.620, 55.000],
  ["M9", 131.620, 56.000],
  ["M9", 131.620, 57.000],
  ["M9", 131.620, 58.000],
  ["M9", 131.620, 59.000],
  ["M9", 131.620, 60.000],
  ["M9", 131.620, 61.000],
  ["M9", 131.620, 62.000],
  ["M9", 131.620, 63.000],
  ["M9", 131.620, 64.000],
  ["M9", 131.620, 65.000],
  ["M9", 131.620, 66.000],
  ["M9", 131.620, 67.000],
  ["M9", 131.620, 68.000],
  ["M9", 131.620, 69.000],
  ["M9", 131.620, 70.000],
  ["M9", 131.620, 71.000],
  ["M9", 131.620, 72.000],
  ["M9", 131.620, 73.000],
  ["M9", 131.620, 74.000],
  ["M9", 131.620, 75.000],
  ["M9", 131.620, 76.000],
  ["M9", 131.620, 77.000],
  ["M9", 131.620, 78.000],
  ["M9", 123.620, 54.000],
  ["M9", 123.620, 55.000],
  ["M9", 123.620, 56.000],
  ["M9", 123.620, 57.000],
  ["M9", 123.620, 58.000],
  ["M9", 123.620, 59.000],
  ["M9", 123.620, 60.000],
  ["M9", 123.620, 61.000],
  ["M9", 123.620, 62.000],
  ["M9", 123.620, 63.000],
  ["M9", 123.620, 64.000],
  ["M9", 123.620, 65.000],
  ["M9", 123.620, 66.000],
  ["M9", 123.620, 67.000],
  ["M9", 123.620, 68.000],
  ["M9", 123.620, 69.000],
  ["M9", 123.620, 70.000],
  ["M9", 123.620, 71.000],
  ["M9", 123.620, 72.000],
  ["M9", 123.620, 73.000],
  ["M9", 123.620, 74.000],
  ["M9", 123.620, 75.000],
  ["M9", 123.620, 76.000],
  ["M9", 123.620, 77.000],
  ["M9", 123.620, 78.000],
  ["M9", 243.620, 54.000],
  ["M9", 243.620, 55.000],
  ["M9", 243.620, 56.000],
  ["M9", 243.620, 57.000],
  ["M9", 243.620, 58.000],
  ["M9", 243.620, 59.000],
  ["M9", 243.620, 60.000],
  ["M9", 243.620, 61.000],
  ["M9", 243.620, 62.000],
  ["M9", 243.620, 63.000],
  ["M9", 243.620, 64.000],
  ["M9", 243.620, 65.000],
  ["M9", 243.620, 66.000],
  ["M9", 243.620, 67.000],
  ["M9", 243.620, 68.000],
  ["M9", 243.620, 69.000],
  ["M9", 243.620, 70.000],
  ["M9", 243.620, 71.000],
  ["M9", 243.620, 72.000],
  ["M9", 243.620, 73.000],
  ["M9", 243.620, 74.000],
  ["M9", 243.620, 75.000],
  ["M9", 243.620, 76.000],
  ["M9", 243.620, 77.000],
  ["M9", 243.620, 78.000],
  ["M9", 235.620, 54.000],
  ["M9", 235.620, 55.000],
  ["M9", 235.620, 56.000],
  ["M9", 235.620, 57.000],
  ["M9", 235.620, 58.000],
  ["M9", 235.620, 59.000],
  ["M9", 235.620, 60.000],
  ["M9", 235.620, 61.000],
  ["M9", 235.620, 62.000],
  ["M9", 235.620, 63.000],
  ["M9", 235.620, 64.000],
  ["M9", 235.620, 65.000],
  ["M9", 235.620, 66.000],
  ["M9", 235.620, 67.000],
  ["M9", 235.620, 68.000],
  ["M9", 235.620, 69.000],
  ["M9", 235.620, 70.000],
  ["M9", 235.620, 71.000],
  ["M9", 235.620, 72.000],
  ["M9", 235.620, 73.000],
  ["M9", 235.620, 74.000],
  ["M9", 235.620, 75.000],
  ["M9", 235.620, 76.000],
  ["M9", 235.620, 77.000],
  ["M9", 235.620, 78.000],
  ["M9", 227.620, 54.000],
  ["M9", 227.620, 55.000],
  ["M9", 227.620, 56.000],
  ["M9", 227.620, 57.000],
  ["M9", 227.620, 58.000],
  ["M9", 227.620, 59.000],
  ["M9", 227.620, 60.000],
  ["M9", 227.620, 61.000],
  ["M9", 227.620, 62.000],
  ["M9", 227.620, 63.000],
  ["M9", 227.620, 64.000],
  ["M9", 227.620, 65.000],
  ["M9", 227.620, 66.000],
  ["M9", 227.620, 67.000],
  ["M9", 227.620, 68.000],
  ["M9", 227.620, 69.000],
  ["M9", 227.620, 70.000],
  ["M9", 227.620, 71.000],
  ["M9", 227.620, 72.000],
  ["M9", 227.620, 73.000],
  ["M9", 227.620, 74.000],
  ["M9", 227.620, 75.000],
  ["M9", 227.620, 76.000],
  ["M9", 227.620, 77.000],
  ["M9", 227.620, 78.000],
  ["M9", 99.620, 104.000],
  ["M9", 99.620, 105.000],
  ["M9", 99.620, 106.000],
  ["M9", 99.620, 107.000],
  ["M9", 99.620, 108.000],
  ["M9", 99.620, 109.000],
  ["M9", 99.620, 110.000],
  ["M9", 99.620, 111.000],
  ["M9", 99.620, 112.000],
  ["M9", 99.620, 113.000],
  ["M9", 99.620, 114.000],
  ["M9", 99.620, 115.000],
  ["M9", 99.620, 116.000],
  ["M9", 99.620, 117.000],
  ["M9", 99.620, 118.000],
  ["M9", 99.620, 119.000],
  ["M9", 99.620, 120.000],
  ["M9", 99.620, 121.000],
  ["M9", 99.620, 122.000],
  ["M9", 99.620, 123.000],
  ["M9", 99.620, 124.000],
  ["M9", 99.620, 125.000],
  ["M9", 99.620, 126.000],
  ["M9", 99.620, 127.000],
  ["M9", 99.620, 128.000],
  ["M9", 91.620, 104.000],
  ["M9", 91.620, 105.000],
  ["M9", 91.620, 106.000],
  ["M9", 91.620, 107.000],
  ["M9", 91.620, 108.000],
  ["M9", 91.620, 109.000],
  ["M9", 91.620, 110.000],
  ["M9", 91.620, 111.000],
  ["M9", 91.620, 112.000],
  ["M9", 91.620, 113.000],
  ["M9", 91.620, 114.000],
  ["M9", 91.620, 115.000],
  ["M9", 91.620, 116.000],
  ["M9", 91.620, 117.000],
  ["M9", 91.620, 118.000],
  ["M9", 91.620, 119.000],
  ["M9", 91.620, 120.000],
  ["M9", 91.620, 121.000],
  ["M9", 91.620, 122.000],
  ["M9", 91.620, 123.000],
  ["M9", 91.620, 124.000],
  ["M9", 91.620, 125.000],
  ["M9", 91.620, 126.000],
  ["M9", 91.620, 127.000],
  ["M9", 91.620, 128.000],
  ["M9", 83.620, 104.000],
  ["M9", 83.620, 105.000],
  ["M9", 83.620, 106.000],
  ["M9", 83.620, 107.000],
  ["M9", 83.620, 108.000],
  ["M9", 83.620, 109.000],
  ["M9", 83.620, 110.000],
  ["M9", 83.620, 111.000],
  ["M9", 83.620, 112.000],
  ["M9", 83.620, 113.000],
  ["M9", 83.620, 114.000],
  ["M9", 83.620, 115.000],
  ["M9", 83.620, 116.000],
  ["M9", 83.620, 117.000],
  ["M9", 83.620, 118.000],
  ["M9", 83.620, 119.000],
  ["M9", 83.620, 120.000],
  ["M9", 83.620, 121.000],
  ["M9", 83.620, 122.000],
  ["M9", 83.620, 123.000],
  ["M9", 83.620, 124.000],
  ["M9", 83.620, 125.000],
  ["M9", 83.620, 126.000],
  ["M9", 83.620, 127.000],
  ["M9", 83.620, 128.000],
  ["M9", 75.620, 104.000],
  ["M9", 75.620, 105.000],
  ["M9", 75.620, 106.000],
  ["M9", 75.620, 107.000],
  ["M9", 75.620, 108.000],
  ["M9", 75.620, 109.000],
  ["M9", 75.620, 110.000],
  ["M9", 75.620, 111.000],
  ["M9", 75.620, 112.000],
  ["M9", 75.620, 113.000],
  ["M9", 75.620, 114.000],
  ["M9", 75.620, 115.000],
  ["M9", 75.620, 116.000],
  ["M9", 75.620, 117.000],
  ["M9", 75.620, 118.000],
  ["M9", 75.620, 119.000],
  ["M9", 75.620, 120.000],
  ["M9", 75.620, 121.000],
  ["M9", 75.620, 122.000],
  ["M9", 75.620, 123.000],
  ["M9", 75.620, 124.000],
  ["M9", 75.620, 125.000],
  ["M9", 75.620, 126.000],
  ["M9", 75.620, 127.000],
  ["M9", 75.620, 128.000],
  ["M9", 195.620, 104.000],
  ["M9", 195.620, 105.000],
  ["M9", 195.620, 106.000],
  ["M9", 195.620, 107.000],
  ["M9", 195.620, 108.000],
  ["M9", 195.620, 109.000],
  ["M9", 195.620, 110.000],
  ["M9", 195.620, 111.000],
  ["M9", 195.620, 112.000],
  ["M9", 195.620, 113.000],
  ["M9", 195.620, 114.000],
  ["M9", 195.620, 115.000],
  ["M9", 195.620, 116.000],
  ["M9", 195.620, 117.000],
  ["M9", 195.620, 118.000],
  ["M9", 195.620, 119.000],
  ["M9", 195.620, 120.000],
  ["M9", 195.620, 121.000],
  ["M9", 195.620, 122.000],
  ["M9", 195.620, 123.000],
  ["M9", 195.620, 124.000],
  ["M9", 195.620, 125.000],
  ["M9", 195.620, 126.000],
  ["M9", 195.620, 127.000],
  ["M9", 195.620, 128.000],
  ["M9", 187.620, 104.000],
  ["M9", 187.620, 105.000],
  ["M9", 187.620, 106.000],
  ["M9", 187.620, 107.000],
  ["M9", 187.620, 108.000],
  ["M9", 187.620, 109.000],
  ["M9", 187.620, 110.000],
  ["M9", 187.620, 111.000],
  ["M9", 187.620, 112.000],
  ["M9", 187.620, 113.000],
  ["M9", 187.620, 114.000],
  ["M9", 187.620, 115.000],
  ["M9", 187.620, 116.000],
  ["M9", 187.620, 117.000],
  ["M9", 187.620, 118.000],
  ["M9", 187.620, 119.000],
  ["M9", 187.620, 120.000],
  ["M9", 187.620, 121.000],
  ["M9", 187.620, 122.000],
  ["M9", 187.620, 123.000],
  ["M9", 187.620, 124.000],
  ["M9", 187.620, 125.000],
  ["M9", 187.620, 126.000],
  ["M9", 187.620, 127.000],
  ["M9", 187.620, 128.000],
  ["M9", 179.620, 104.000],
  ["M9", 179.620, 105.000],
  ["M9", 179.620, 106.000],
  ["M9", 179.620, 107.000],
  ["M9", 179.620, 108.000],
  ["M9", 179.620, 109.000],
  ["M9", 179.620, 110.000],
  ["M9", 179.620, 111.000],
  ["M9", 179.620, 112.000],
  ["M9", 179.620, 113.000],
  ["M9", 179.620, 114.000],
  ["M9", 179.620, 115.000],
  ["M9", 179.620, 116.000],
  ["M9", 179.620, 117.000],
  ["M9", 179.620, 118.000],
  ["M9", 179.620, 119.000],
  ["M9", 179.620, 120.000],
  ["M9", 179.620, 121.000],
  ["M9", 179.620, 122.000],
  ["M9", 179.620, 123.000],
  ["M9", 179.620, 124.000],
  ["M9", 179.620, 125.000],
  ["M9", 179.620, 126.000],
  ["M9", 179.620, 127.000],
  ["M9", 179.620, 128.000],
  ["M9", 43.620, 154.000],
  ["M9", 43.620, 155.000],
  ["M9", 43.620, 156.000],
  ["M9", 43.620, 157.000],
  ["M9", 43.620, 158.000],
  ["M9", 43.620, 159.000],
  ["M9", 43.620, 160.000],
  ["M9", 43.620, 161.000],
  ["M9", 43.620, 162.000],
  ["M9", 43.620, 163.000],
  ["M9", 43.620, 164.000],
  ["M9", 43.620, 165.000],
  ["M9", 43.620, 166.000],
  ["M9", 43.620, 167.000],
  ["M9", 43.620, 168.000],
  ["M9", 43.620, 169.000],
  ["M9", 43.620, 170.000],
  ["M9", 43.620, 171.000],
  ["M9", 43.620, 172.000],
  ["M9", 43.620, 173.000],
  ["M9", 43.620, 174.000],
  ["M9", 43.620, 175.000],
  ["M9", 43.620, 176.000],
  ["M9", 43.620, 177.000],
  ["M9", 43.620, 178.000],
  ["M9", 35.620, 154.000],
  ["M9", 35.620, 155.000],
  ["M9", 35.620, 156.000],
  ["M9", 35.620, 157.000],
  ["M9", 35.620, 158.000],
  ["M9", 35.620, 159.000],
  ["M9", 35.620, 160.000],
  ["M9", 35.620, 161.000],
  ["M9", 35.620, 162.000],
  ["M9", 35.620, 163.000],
  ["M9", 35.620, 164.000],
  ["M9", 35.620, 165.000],
  ["M9", 35.620, 166.000],
  ["M9", 35.620, 167.000],
  ["M9", 35.620, 168.000],
  ["M9", 35.620, 169.000],
  ["M9", 35.620, 170.000],
  ["M9", 35.620, 171.000],
  ["M9", 35.620, 172.000],
  ["M9", 35.620, 173.000],
  ["M9", 35.620, 174.000],
  ["M9", 35.620, 175.000],
  ["M9", 35.620, 176.000],
  ["M9", 35.620, 177.000],
  ["M9", 35.620, 178.000],
  ["M9", 27.620, 154.000],
  ["M9", 27.620, 155.000],
  ["M9", 27.620, 156.000],
  ["M9", 27.620, 157.000],
  ["M9", 27.620, 158.000],
  ["M9", 27.620, 159.000],
  ["M9", 27.620, 160.000],
  ["M9", 27.620, 161.000],
  ["M9", 27.620, 162.000],
  ["M9", 27.620, 163.000],
  ["M9", 27.620, 164.000],
  ["M9", 27.620, 165.000],
  ["M9", 27.620, 166.000],
  ["M9", 27.620, 167.000],
  ["M9", 27.620, 168.000],
  ["M9", 27.620, 169.000],
  ["M9", 27.620, 170.000],
  ["M9", 27.620, 171.000],
  ["M9", 27.620, 172.000],
  ["M9", 27.620, 173.000],
  ["M9", 27.620, 174.000],
  ["M9", 27.620, 175.000],
  ["M9", 27.620, 176.000],
  ["M9", 27.620, 177.000],
  ["M9", 27.620, 178.000],
  ["M9", 147.620, 154.000],
  ["M9", 147.620, 155.000],
  ["M9", 147.620, 156.000],
  ["M9", 147.620, 157.000],
  ["M9", 147.620, 158.000],
  ["M9", 147.620, 159.000],
  ["M9", 147.620, 160.000],
  ["M9", 147.620, 161.000],
  ["M9", 147.620, 162.000],
  ["M9", 147.620, 163.000],
  ["M9", 147.620, 164.000],
  ["M9", 147.620, 165.000],
  ["M9", 147.620, 166.000],
  ["M9", 147.620, 167.000],
  ["M9", 147.620, 168.000],
  ["M9", 147.620, 169.000],
  ["M9", 147.620, 170.000],
  ["M9", 147.620, 171.000],
  ["M9", 147.620, 172.000],
  ["M9", 147.620, 173.000],
  ["M9", 147.620, 174.000],
  ["M9", 147.620, 175.000],
  ["M9", 147.620, 176.000],
  ["M9", 147.620, 177.000],
  ["M9", 147.620, 178.000],
  ["M9", 139.620, 154.000],
  ["M9", 139.620, 155.000],
  ["M9", 139.620, 156.000],
  ["M9", 139.620, 157.000],
  ["M9", 139.620, 158.000],
  ["M9", 139.620, 159.000],
  ["M9", 139.620, 160.000],
  ["M9", 139.620, 161.000],
  ["M9", 139.620, 162.000],
  ["M9", 139.620, 163.000],
  ["M9", 139.620, 164.000],
  ["M9", 139.620, 165.000],
  ["M9", 139.620, 166.000],
  ["M9", 139.620, 167.000],
  ["M9", 139.620, 168.000],
  ["M9", 139.620, 169.000],
  ["M9", 139.620, 170.000],
  ["M9", 139.620, 171.000],
  ["M9", 139.620, 172.000],
  ["M9", 139.620, 173.000],
  ["M9", 139.620, 174.000],
  ["M9", 139.620, 175.000],
  ["M9", 139.620, 176.000],
  ["M9", 139.620, 177.000],
  ["M9", 139.620, 178.000],
  ["M9", 131.620, 154.000],
  ["M9", 131.620, 155.000],
  ["M9", 131.620, 156.000],
  ["M9", 131.620, 157.000],
  ["M9", 131.620, 158.000],
  ["M9", 131.620, 159.000],
  ["M9", 131.620, 160.000],
  ["M9", 131.620, 161.000],
  ["M9", 131.620, 162.000],
  ["M9", 131.620, 163.000],
  ["M9", 131.620, 164.000],
  ["M9", 131.620, 165.000],
  ["M9", 131.620, 166.000],
  ["M9", 131.620, 167.000],
  ["M9", 131.620, 168.000],
  ["M9", 131.620, 169.000],
  ["M9", 131.620, 170.000],
  ["M9", 131.620, 171.000],
  ["M9", 131.620, 172.000],
  ["M9", 131.620, 173.000],
  ["M9", 131.620, 174.000],
  ["M9", 131.620, 175.000],
  ["M9", 131.620, 176.000],
  ["M9", 131.620, 177.000],
  ["M9", 131.620, 178.000],
  ["M9", 123.620, 154.000],
  ["M9", 123.620, 155.000],
  ["M9", 123.620, 156.000],
  ["M9", 123.620, 157.000],
  ["M9", 123.620, 158.000],
  ["M9", 123.620, 159.000],
  ["M9", 123.620, 160.000],
  ["M9", 123.620, 161.000],
  ["M9", 123.620, 162.000],
  ["M9", 123.620, 163.000],
  ["M9", 123.620, 164.000],
  ["M9", 123.620, 165.000],
  ["M9", 123.620, 166.000],
  ["M9", 123.620, 167.000],
  ["M9", 123.620, 168.000],
  ["M9", 123.620, 169.000],
  ["M9", 123.620, 170.000],
  ["M9", 123.620, 171.000],
  ["M9", 123.620, 172.000],
  ["M9", 123.620, 173.000],
  ["M9", 123.620, 174.000],
  ["M9", 123.620, 175.000],
  ["M9", 123.620, 176.000],
  ["M9", 123.620, 177.000],
  ["M9", 123.620, 178.000],
  ["M9", 243.620, 154.000],
  ["M9", 243.620, 155.000],
  ["M9", 243.620, 156.000],
  ["M9", 243.620, 157.000],
  ["M9", 243.620, 158.000],
  ["M9", 243.620, 159.000],
  ["M9", 243.620, 160.000],
  ["M9", 243.620, 161.000],
  ["M9", 243.620, 162.000],
  ["M9", 243.620, 163.000],
  ["M9", 243.620, 164.000],
  ["M9", 243.620, 165.000],
  ["M9", 243.620, 166.000],
  ["M9", 243.620, 167.000],
  ["M9", 243.620, 168.000],
  ["M9", 243.620, 169.000],
  ["M9", 243.620, 170.000],
  ["M9", 243.620, 171.000],
  ["M9", 243.620, 172.000],
  ["M9", 243.620, 173.000],
  ["M9", 243.620, 174.000],
  ["M9", 243.620, 175.000],
  ["M9", 243.620, 176.000],
  ["M9", 243.620, 177.000],
  ["M9", 243.620, 178.000],
  ["M9", 235.620, 154.000],
  ["M9", 235.620, 155.000],
  ["M9", 235.620, 156.000],
  ["M9", 235.620, 157.000],
  ["M9", 235.620, 158.000],
  ["M9", 235.620, 159.000],
  ["M9", 235.620, 160.000],
  ["M9", 235.620, 161.000],
  ["M9", 235.620, 162.000],
  ["M9", 235.620, 163.000],
  ["M9", 235.620, 164.000],
  ["M9", 235.620, 165.000],
  ["M9", 235.620, 166.000],
  ["M9", 235.620, 167.000],
  ["M9", 235.620, 168.000],
  ["M9", 235.620, 169.000],
  ["M9", 235.620, 170.000],
  ["M9", 235.620, 171.000],
  ["M9", 235.620, 172.000],
  ["M9", 235.620, 173.000],
  ["M9", 235.620, 174.000],
  ["M9", 235.620, 175.000],
  ["M9", 235.620, 176.000],
  ["M9", 235.620, 177.000],
  ["M9", 235.620, 178.000],
  ["M9", 227.620, 154.000],
  ["M9", 227.620, 155.000],
  ["M9", 227.620, 156.000],
  ["M9", 227.620, 157.000],
  ["M9", 227.620, 158.000],
  ["M9", 227.620, 159.000],
  ["M9", 227.620, 160.000],
  ["M9", 227.620, 161.000],
  ["M9", 227.620, 162.000],
  ["M9", 227.620, 163.000],
  ["M9", 227.620, 164.000],
  ["M9", 227.620, 165.000],
  ["M9", 227.620, 166.000],
  ["M9", 227.620, 167.000],
  ["M9", 227.620, 168.000],
  ["M9", 227.620, 169.000],
  ["M9", 227.620, 170.000],
  ["M9", 227.620, 171.000],
  ["M9", 227.620, 172.000],
  ["M9", 227.620, 173.000],
  ["M9", 227.620, 174.000],
  ["M9", 227.620, 175.000],
  ["M9", 227.620, 176.000],
  ["M9", 227.620, 177.000],
  ["M9", 227.620, 178.000],
]

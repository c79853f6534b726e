# Written by flow/top/power_sources.tcl (make top-power-sources) from the placed top's M9 straps
[power]
# VDD: 77 bumps, 728 points
sources.VDD = [
  ["M9", 23.168, 19.000],
  ["M9", 23.168, 23.000],
  ["M9", 23.168, 27.000],
  ["M9", 23.168, 31.000],
  ["M9", 16.407, 19.000],
  ["M9", 16.407, 23.000],
  ["M9", 16.407, 27.000],
  ["M9", 16.407, 31.000],
  ["M9", 23.168, 69.000],
  ["M9", 23.168, 73.000],
  ["M9", 23.168, 77.000],
  ["M9", 23.168, 81.000],
  ["M9", 16.407, 69.000],
  ["M9", 16.407, 73.000],
  ["M9", 16.407, 77.000],
  ["M9", 16.407, 81.000],
  ["M9", 23.168, 119.000],
  ["M9", 23.168, 123.000],
  ["M9", 23.168, 127.000],
  ["M9", 23.168, 131.000],
  ["M9", 16.407, 119.000],
  ["M9", 16.407, 123.000],
  ["M9", 16.407, 127.000],
  ["M9", 16.407, 131.000],
  ["M9", 23.168, 169.000],
  ["M9", 23.168, 173.000],
  ["M9", 23.168, 177.000],
  ["M9", 23.168, 181.000],
  ["M9", 16.407, 169.000],
  ["M9", 16.407, 173.000],
  ["M9", 16.407, 177.000],
  ["M9", 16.407, 181.000],
  ["M9", 23.168, 219.000],
  ["M9", 23.168, 223.000],
  ["M9", 23.168, 227.000],
  ["M9", 23.168, 231.000],
  ["M9", 16.407, 219.000],
  ["M9", 16.407, 223.000],
  ["M9", 16.407, 227.000],
  ["M9", 16.407, 231.000],
  ["M9", 23.168, 269.000],
  ["M9", 23.168, 273.000],
  ["M9", 23.168, 277.000],
  ["M9", 23.168, 281.000],
  ["M9", 16.407, 269.000],
  ["M9", 16.407, 273.000],
  ["M9", 16.407, 277.000],
  ["M9", 16.407, 281.000],
  ["M9", 23.168, 319.000],
  ["M9", 23.168, 323.000],
  ["M9", 23.168, 327.000],
  ["M9", 23.168, 331.000],
  ["M9", 16.407, 319.000],
  ["M9", 16.407, 323.000],
  ["M9", 16.407, 327.000],
  ["M9", 16.407, 331.000],
  ["M9", 77.256, 19.000],
  ["M9", 77.256, 23.000],
  ["M9", 77.256, 27.000],
  ["M9", 77.256, 31.000],
  ["M9", 70.495, 19.000],
  ["M9", 70.495, 23.000],
  ["M9", 70.495, 27.000],
  ["M9", 70.495, 31.000],
  ["M9", 63.734, 19.000],
  ["M9", 63.734, 23.000],
  ["M9", 63.734, 27.000],
  ["M9", 63.734, 31.000],
  ["M9", 77.256, 69.000],
  ["M9", 77.256, 73.000],
  ["M9", 77.256, 77.000],
  ["M9", 77.256, 81.000],
  ["M9", 70.495, 69.000],
  ["M9", 70.495, 73.000],
  ["M9", 70.495, 77.000],
  ["M9", 70.495, 81.000],
  ["M9", 63.734, 69.000],
  ["M9", 63.734, 73.000],
  ["M9", 63.734, 77.000],
  ["M9", 63.734, 81.000],
  ["M9", 77.256, 119.000],
  ["M9", 77.256, 123.000],
  ["M9", 77.256, 127.000],
  ["M9", 77.256, 131.000],
  ["M9", 70.495, 119.000],
  ["M9", 70.495, 123.000],
  ["M9", 70.495, 127.000],
  ["M9", 70.495, 131.000],
  ["M9", 63.734, 119.000],
  ["M9", 63.734, 123.000],
  ["M9", 63.734, 127.000],
  ["M9", 63.734, 131.000],
  ["M9", 77.256, 169.000],
  ["M9", 77.256, 173.000],
  ["M9", 77.256, 177.000],
  ["M9", 77.256, 181.000],
  ["M9", 70.495, 169.000],
  ["M9", 70.495, 173.000],
  ["M9", 70.495, 177.000],
  ["M9", 70.495, 181.000],
  ["M9", 63.734, 169.000],
  ["M9", 63.734, 173.000],
  ["M9", 63.734, 177.000],
  ["M9", 63.734, 181.000],
  ["M9", 77.256, 219.000],
  ["M9", 77.256, 223.000],
  ["M9", 77.256, 227.000],
  ["M9", 77.256, 231.000],
  ["M9", 70.495, 219.000],
  ["M9", 70.495, 223.000],
  ["M9", 70.495, 227.000],
  ["M9", 70.495, 231.000],
  ["M9", 63.734, 219.000],
  ["M9", 63.734, 223.000],
  ["M9", 63.734, 227.000],
  ["M9", 63.734, 231.000],
  ["M9", 77.256, 269.000],
  ["M9", 77.256, 273.000],
  ["M9", 77.256, 277.000],
  ["M9", 77.256, 281.000],
  ["M9", 70.495, 269.000],
  ["M9", 70.495, 273.000],
  ["M9", 70.495, 277.000],
  ["M9", 70.495, 281.000],
  ["M9", 63.734, 269.000],
  ["M9", 63.734, 273.000],
  ["M9", 63.734, 277.000],
  ["M9", 63.734, 281.000],
  ["M9", 77.256, 319.000],
  ["M9", 77.256, 323.000],
  ["M9", 77.256, 327.000],
  ["M9", 77.256, 331.000],
  ["M9", 70.495, 319.000],
  ["M9", 70.495, 323.000],
  ["M9", 70.495, 327.000],
  ["M9", 70.495, 331.000],
  ["M9", 63.734, 319.000],
  ["M9", 63.734, 323.000],
  ["M9", 63.734, 327.000],
  ["M9", 63.734, 331.000],
  ["M9", 124.583, 19.000],
  ["M9", 124.583, 23.000],
  ["M9", 124.583, 27.000],
  ["M9", 124.583, 31.000],
  ["M9", 117.822, 19.000],
  ["M9", 117.822, 23.000],
  ["M9", 117.822, 27.000],
  ["M9", 117.822, 31.000],
  ["M9", 124.583, 69.000],
  ["M9", 124.583, 73.000],
  ["M9", 124.583, 77.000],
  ["M9", 124.583, 81.000],
  ["M9", 117.822, 69.000],
  ["M9", 117.822, 73.000],
  ["M9", 117.822, 77.000],
  ["M9", 117.822, 81.000],
  ["M9", 124.583, 119.000],
  ["M9", 124.583, 123.000],
  ["M9", 124.583, 127.000],
  ["M9", 124.583, 131.000],
  ["M9", 117.822, 119.000],
  ["M9", 117.822, 123.000],
  ["M9", 117.822, 127.000],
  ["M9", 117.822, 131.000],
  ["M9", 124.583, 169.000],
  ["M9", 124.583, 173.000],
  ["M9", 124.583, 177.000],
  ["M9", 124.583, 181.000],
  ["M9", 117.822, 169.000],
  ["M9", 117.822, 173.000],
  ["M9", 117.822, 177.000],
  ["M9", 117.822, 181.000],
  ["M9", 124.583, 219.000],
  ["M9", 124.583, 223.000],
  ["M9", 124.583, 227.000],
  ["M9", 124.583, 231.000],
  ["M9", 117.822, 219.000],
  ["M9", 117.822, 223.000],
  ["M9", 117.822, 227.000],
  ["M9", 117.822, 231.000],
  ["M9", 124.583, 269.000],
  ["M9", 124.583, 273.000],
  ["M9", 124.583, 277.000],
  ["M9", 124.583, 281.000],
  ["M9", 117.822, 269.000],
  ["M9", 117.822, 273.000],
  ["M9", 117.822, 277.000],
  ["M9", 117.822, 281.000],
  ["M9", 124.583, 319.000],
  ["M9", 124.583, 323.000],
  ["M9", 124.583, 327.000],
  ["M9", 124.583, 331.000],
  ["M9", 117.822, 319.000],
  ["M9", 117.822, 323.000],
  ["M9", 117.822, 327.000],
  ["M9", 117.822, 331.000],
  ["M9", 178.671, 19.000],
  ["M9", 178.671, 23.000],
  ["M9", 178.671, 27.000],
  ["M9", 178.671, 31.000],
  ["M9", 171.910, 19.000],
  ["M9", 171.910, 23.000],
  ["M9", 171.910, 27.000],
  ["M9", 171.910, 31.000],
  ["M9", 165.149, 19.000],
  ["M9", 165.149, 23.000],
  ["M9", 165.149, 27.000],
  ["M9", 165.149, 31.000],
  ["M9", 178.671, 69.000],
  ["M9", 178.671, 73.000],
  ["M9", 178.671, 77.000],
  ["M9", 178.671, 81.000],
  ["M9", 171.910, 69.000],
  ["M9", 171.910, 73.000],
  ["M9", 171.910, 77.000],
  ["M9", 171.910, 81.000],
  ["M9", 165.149, 69.000],
  ["M9", 165.149, 73.000],
  ["M9", 165.149, 77.000],
  ["M9", 165.149, 81.000],
  ["M9", 178.671, 119.000],
  ["M9", 178.671, 123.000],
  ["M9", 178.671, 127.000],
  ["M9", 178.671, 131.000],
  ["M9", 171.910, 119.000],
  ["M9", 171.910, 123.000],
  ["M9", 171.910, 127.000],
  ["M9", 171.910, 131.000],
  ["M9", 165.149, 119.000],
  ["M9", 165.149, 123.000],
  ["M9", 165.149, 127.000],
  ["M9", 165.149, 131.000],
  ["M9", 178.671, 169.000],
  ["M9", 178.671, 173.000],
  ["M9", 178.671, 177.000],
  ["M9", 178.671, 181.000],
  ["M9", 171.910, 169.000],
  ["M9", 171.910, 173.000],
  ["M9", 171.910, 177.000],
  ["M9", 171.910, 181.000],
  ["M9", 165.149, 169.000],
  ["M9", 165.149, 173.000],
  ["M9", 165.149, 177.000],
  ["M9", 165.149, 181.000],
  ["M9", 178.671, 219.000],
  ["M9", 178.671, 223.000],
  ["M9", 178.671, 227.000],
  ["M9", 178.671, 231.000],
  ["M9", 171.910, 219.000],
  ["M9", 171.910, 223.000],
  ["M9", 171.910, 227.000],
  ["M9", 171.910, 231.000],
  ["M9", 165.149, 219.000],
  ["M9", 165.149, 223.000],
  ["M9", 165.149, 227.000],
  ["M9", 165.149, 231.000],
  ["M9", 178.671, 269.000],
  ["M9", 178.671, 273.000],
  ["M9", 178.671, 277.000],
  ["M9", 178.671, 281.000],
  ["M9", 171.910, 269.000],
  ["M9", 171.910, 273.000],
  ["M9", 171.910, 277.000],
  ["M9", 171.910, 281.000],
  ["M9", 165.149, 269.000],
  ["M9", 165.149, 273.000],
  ["M9", 165.149, 277.000],
  ["M9", 165.149, 281.000],
  ["M9", 178.671, 319.000],
  ["M9", 178.671, 323.000],
  ["M9", 178.671, 327.000],
  ["M9", 178.671, 331.000],
  ["M9", 171.910, 319.000],
  ["M9", 171.910, 323.000],
  ["M9", 171.910, 327.000],
  ["M9", 171.910, 331.000],
  ["M9", 165.149, 319.000],
  ["M9", 165.149, 323.000],
  ["M9", 165.149, 327.000],
  ["M9", 165.149, 331.000],
  ["M9", 225.998, 19.000],
  ["M9", 225.998, 23.000],
  ["M9", 225.998, 27.000],
  ["M9", 225.998, 31.000],
  ["M9", 219.237, 19.000],
  ["M9", 219.237, 23.000],
  ["M9", 219.237, 27.000],
  ["M9", 219.237, 31.000],
  ["M9", 225.998, 69.000],
  ["M9", 225.998, 73.000],
  ["M9", 225.998, 77.000],
  ["M9", 225.998, 81.000],
  ["M9", 219.237, 69.000],
  ["M9", 219.237, 73.000],
  ["M9", 219.237, 77.000],
  ["M9", 219.237, 81.000],
  ["M9", 225.998, 119.000],
  ["M9", 225.998, 123.000],
  ["M9", 225.998, 127.000],
  ["M9", 225.998, 131.000],
  ["M9", 219.237, 119.000],
  ["M9", 219.237, 123.000],
  ["M9", 219.237, 127.000],
  ["M9", 219.237, 131.000],
  ["M9", 225.998, 169.000],
  ["M9", 225.998, 173.000],
  ["M9", 225.998, 177.000],
  ["M9", 225.998, 181.000],
  ["M9", 219.237, 169.000],
  ["M9", 219.237, 173.000],
  ["M9", 219.237, 177.000],
  ["M9", 219.237, 181.000],
  ["M9", 225.998, 219.000],
  ["M9", 225.998, 223.000],
  ["M9", 225.998, 227.000],
  ["M9", 225.998, 231.000],
  ["M9", 219.237, 219.000],
  ["M9", 219.237, 223.000],
  ["M9", 219.237, 227.000],
  ["M9", 219.237, 231.000],
  ["M9", 225.998, 269.000],
  ["M9", 225.998, 273.000],
  ["M9", 225.998, 277.000],
  ["M9", 225.998, 281.000],
  ["M9", 219.237, 269.000],
  ["M9", 219.237, 273.000],
  ["M9", 219.237, 277.000],
  ["M9", 219.237, 281.000],
  ["M9", 225.998, 319.000],
  ["M9", 225.998, 323.000],
  ["M9", 225.998, 327.000],
  ["M9", 225.998, 331.000],
  ["M9", 219.237, 319.000],
  ["M9", 219.237, 323.000],
  ["M9", 219.237, 327.000],
  ["M9", 219.237, 331.000],
  ["M9", 273.325, 19.000],
  ["M9", 273.325, 23.000],
  ["M9", 273.325, 27.000],
  ["M9", 273.325, 31.000],
  ["M9", 266.564, 19.000],
  ["M9", 266.564, 23.000],
  ["M9", 266.564, 27.000],
  ["M9", 266.564, 31.000],
  ["M9", 273.325, 69.000],
  ["M9", 273.325, 73.000],
  ["M9", 273.325, 77.000],
  ["M9", 273.325, 81.000],
  ["M9", 266.564, 69.000],
  ["M9", 266.564, 73.000],
  ["M9", 266.564, 77.000],
  ["M9", 266.564, 81.000],
  ["M9", 273.325, 119.000],
  ["M9", 273.325, 123.000],
  ["M9", 273.325, 127.000],
  ["M9", 273.325, 131.000],
  ["M9", 266.564, 119.000],
  ["M9", 266.564, 123.000],
  ["M9", 266.564, 127.000],
  ["M9", 266.564, 131.000],
  ["M9", 273.325, 169.000],
  ["M9", 273.325, 173.000],
  ["M9", 273.325, 177.000],
  ["M9", 273.325, 181.000],
  ["M9", 266.564, 169.000],
  ["M9", 266.564, 173.000],
  ["M9", 266.564, 177.000],
  ["M9", 266.564, 181.000],
  ["M9", 273.325, 219.000],
  ["M9", 273.325, 223.000],
  ["M9", 273.325, 227.000],
  ["M9", 273.325, 231.000],
  ["M9", 266.564, 219.000],
  ["M9", 266.564, 223.000],
  ["M9", 266.564, 227.000],
  ["M9", 266.564, 231.000],
  ["M9", 273.325, 269.000],
  ["M9", 273.325, 273.000],
  ["M9", 273.325, 277.000],
  ["M9", 273.325, 281.000],
  ["M9", 266.564, 269.000],
  ["M9", 266.564, 273.000],
  ["M9", 266.564, 277.000],
  ["M9", 266.564, 281.000],
  ["M9", 273.325, 319.000],
  ["M9", 273.325, 323.000],
  ["M9", 273.325, 327.000],
  ["M9", 273.325, 331.000],
  ["M9", 266.564, 319.000],
  ["M9", 266.564, 323.000],
  ["M9", 266.564, 327.000],
  ["M9", 266.564, 331.000],
  ["M9", 327.413, 19.000],
  ["M9", 327.413, 23.000],
  ["M9", 327.413, 27.000],
  ["M9", 327.413, 31.000],
  ["M9", 320.652, 19.000],
  ["M9", 320.652, 23.000],
  ["M9", 320.652, 27.000],
  ["M9", 320.652, 31.000],
  ["M9", 313.891, 19.000],
  ["M9", 313.891, 23.000],
  ["M9", 313.891, 27.000],
  ["M9", 313.891, 31.000],
  ["M9", 327.413, 69.000],
  ["M9", 327.413, 73.000],
  ["M9", 327.413, 77.000],
  ["M9", 327.413, 81.000],
  ["M9", 320.652, 69.000],
  ["M9", 320.652, 73.000],
  ["M9", 320.652, 77.000],
  ["M9", 320.652, 81.000],
  ["M9", 313.891, 69.000],
  ["M9", 313.891, 73.000],
  ["M9", 313.891, 77.000],
  ["M9", 313.891, 81.000],
  ["M9", 327.413, 119.000],
  ["M9", 327.413, 123.000],
  ["M9", 327.413, 127.000],
  ["M9", 327.413, 131.000],
  ["M9", 320.652, 119.000],
  ["M9", 320.652, 123.000],
  ["M9", 320.652, 127.000],
  ["M9", 320.652, 131.000],
  ["M9", 313.891, 119.000],
  ["M9", 313.891, 123.000],
  ["M9", 313.891, 127.000],
  ["M9", 313.891, 131.000],
  ["M9", 327.413, 169.000],
  ["M9", 327.413, 173.000],
  ["M9", 327.413, 177.000],
  ["M9", 327.413, 181.000],
  ["M9", 320.652, 169.000],
  ["M9", 320.652, 173.000],
  ["M9", 320.652, 177.000],
  ["M9", 320.652, 181.000],
  ["M9", 313.891, 169.000],
  ["M9", 313.891, 173.000],
  ["M9", 313.891, 177.000],
  ["M9", 313.891, 181.000],
  ["M9", 327.413, 219.000],
  ["M9", 327.413, 223.000],
  ["M9", 327.413, 227.000],
  ["M9", 327.413, 231.000],
  ["M9", 320.652, 219.000],
  ["M9", 320.652, 223.000],
  ["M9", 320.652, 227.000],
  ["M9", 320.652, 231.000],
  ["M9", 313.891, 219.000],
  ["M9", 313.891, 223.000],
  ["M9", 313.891, 227.000],
  ["M9", 313.891, 231.000],
  ["M9", 327.413, 269.000],
  ["M9", 327.413, 273.000],
  ["M9", 327.413, 277.000],
  ["M9", 327.413, 281.000],
  ["M9", 320.652, 269.000],
  ["M9", 320.652, 273.000],
  ["M9", 320.652, 277.000],
  ["M9", 320.652, 281.000],
  ["M9", 313.891, 269.000],
  ["M9", 313.891, 273.000],
  ["M9", 313.891, 277.000],
  ["M9", 313.891, 281.000],
  ["M9", 327.413, 319.000],
  ["M9", 327.413, 323.000],
  ["M9", 327.413, 327.000],
  ["M9", 327.413, 331.000],
  ["M9", 320.652, 319.000],
  ["M9", 320.652, 323.000],
  ["M9", 320.652, 327.000],
  ["M9", 320.652, 331.000],
  ["M9", 313.891, 319.000],
  ["M9", 313.891, 323.000],
  ["M9", 313.891, 327.000],
  ["M9", 313.891, 331.000],
  ["M9", 374.740, 19.000],
  ["M9", 374.740, 23.000],
  ["M9", 374.740, 27.000],
  ["M9", 374.740, 31.000],
  ["M9", 367.979, 19.000],
  ["M9", 367.979, 23.000],
  ["M9", 367.979, 27.000],
  ["M9", 367.979, 31.000],
  ["M9", 374.740, 69.000],
  ["M9", 374.740, 73.000],
  ["M9", 374.740, 77.000],
  ["M9", 374.740, 81.000],
  ["M9", 367.979, 69.000],
  ["M9", 367.979, 73.000],
  ["M9", 367.979, 77.000],
  ["M9", 367.979, 81.000],
  ["M9", 374.740, 119.000],
  ["M9", 374.740, 123.000],
  ["M9", 374.740, 127.000],
  ["M9", 374.740, 131.000],
  ["M9", 367.979, 119.000],
  ["M9", 367.979, 123.000],
  ["M9", 367.979, 127.000],
  ["M9", 367.979, 131.000],
  ["M9", 374.740, 169.000],
  ["M9", 374.740, 173.000],
  ["M9", 374.740, 177.000],
  ["M9", 374.740, 181.000],
  ["M9", 367.979, 169.000],
  ["M9", 367.979, 173.000],
  ["M9", 367.979, 177.000],
  ["M9", 367.979, 181.000],
  ["M9", 374.740, 219.000],
  ["M9", 374.740, 223.000],
  ["M9", 374.740, 227.000],
  ["M9", 374.740, 231.000],
  ["M9", 367.979, 219.000],
  ["M9", 367.979, 223.000],
  ["M9", 367.979, 227.000],
  ["M9", 367.979, 231.000],
  ["M9", 374.740, 269.000],
  ["M9", 374.740, 273.000],
  ["M9", 374.740, 277.000],
  ["M9", 374.740, 281.000],
  ["M9", 367.979, 269.000],
  ["M9", 367.979, 273.000],
  ["M9", 367.979, 277.000],
  ["M9", 367.979, 281.000],
  ["M9", 374.740, 319.000],
  ["M9", 374.740, 323.000],
  ["M9", 374.740, 327.000],
  ["M9", 374.740, 331.000],
  ["M9", 367.979, 319.000],
  ["M9", 367.979, 323.000],
  ["M9", 367.979, 327.000],
  ["M9", 367.979, 331.000],
  ["M9", 428.828, 19.000],
  ["M9", 428.828, 23.000],
  ["M9", 428.828, 27.000],
  ["M9", 428.828, 31.000],
  ["M9", 422.067, 19.000],
  ["M9", 422.067, 23.000],
  ["M9", 422.067, 27.000],
  ["M9", 422.067, 31.000],
  ["M9", 415.306, 19.000],
  ["M9", 415.306, 23.000],
  ["M9", 415.306, 27.000],
  ["M9", 415.306, 31.000],
  ["M9", 428.828, 69.000],
  ["M9", 428.828, 73.000],
  ["M9", 428.828, 77.000],
  ["M9", 428.828, 81.000],
  ["M9", 422.067, 69.000],
  ["M9", 422.067, 73.000],
  ["M9", 422.067, 77.000],
  ["M9", 422.067, 81.000],
  ["M9", 415.306, 69.000],
  ["M9", 415.306, 73.000],
  ["M9", 415.306, 77.000],
  ["M9", 415.306, 81.000],
  ["M9", 428.828, 119.000],
  ["M9", 428.828, 123.000],
  ["M9", 428.828, 127.000],
  ["M9", 428.828, 131.000],
  ["M9", 422.067, 119.000],
  ["M9", 422.067, 123.000],
  ["M9", 422.067, 127.000],
  ["M9", 422.067, 131.000],
  ["M9", 415.306, 119.000],
  ["M9", 415.306, 123.000],
  ["M9", 415.306, 127.000],
  ["M9", 415.306, 131.000],
  ["M9", 428.828, 169.000],
  ["M9", 428.828, 173.000],
  ["M9", 428.828, 177.000],
  ["M9", 428.828, 181.000],
  ["M9", 422.067, 169.000],
  ["M9", 422.067, 173.000],
  ["M9", 422.067, 177.000],
  ["M9", 422.067, 181.000],
  ["M9", 415.306, 169.000],
  ["M9", 415.306, 173.000],
  ["M9", 415.306, 177.000],
  ["M9", 415.306, 181.000],
  ["M9", 428.828, 219.000],
  ["M9", 428.828, 223.000],
  ["M9", 428.828, 227.000],
  ["M9", 428.828, 231.000],
  ["M9", 422.067, 219.000],
  ["M9", 422.067, 223.000],
  ["M9", 422.067, 227.000],
  ["M9", 422.067, 231.000],
  ["M9", 415.306, 219.000],
  ["M9", 415.306, 223.000],
  ["M9", 415.306, 227.000],
  ["M9", 415.306, 231.000],
  ["M9", 428.828, 269.000],
  ["M9", 428.828, 273.000],
  ["M9", 428.828, 277.000],
  ["M9", 428.828, 281.000],
  ["M9", 422.067, 269.000],
  ["M9", 422.067, 273.000],
  ["M9", 422.067, 277.000],
  ["M9", 422.067, 281.000],
  ["M9", 415.306, 269.000],
  ["M9", 415.306, 273.000],
  ["M9", 415.306, 277.000],
  ["M9", 415.306, 281.000],
  ["M9", 428.828, 319.000],
  ["M9", 428.828, 323.000],
  ["M9", 428.828, 327.000],
  ["M9", 428.828, 331.000],
  ["M9", 422.067, 319.000],
  ["M9", 422.067, 323.000],
  ["M9", 422.067, 327.000],
  ["M9", 422.067, 331.000],
  ["M9", 415.306, 319.000],
  ["M9", 415.306, 323.000],
  ["M9", 415.306, 327.000],
  ["M9", 415.306, 331.000],
  ["M9", 476.155, 19.000],
  ["M9", 476.155, 23.000],
  ["M9", 476.155, 27.000],
  ["M9", 476.155, 31.000],
  ["M9", 469.394, 19.000],
  ["M9", 469.394, 23.000],
  ["M9", 469.394, 27.000],
  ["M9", 469.394, 31.000],
  ["M9", 476.155, 69.000],
  ["M9", 476.155, 73.000],
  ["M9", 476.155, 77.000],
  ["M9", 476.155, 81.000],
  ["M9", 469.394, 69.000],
  ["M9", 469.394, 73.000],
  ["M9", 469.394, 77.000],
  ["M9", 469.394, 81.000],
  ["M9", 476.155, 119.000],
  ["M9", 476.155, 123.000],
  ["M9", 476.155, 127.000],
  ["M9", 476.155, 131.000],
  ["M9", 469.394, 119.000],
  ["M9", 469.394, 123.000],
  ["M9", 469.394, 127.000],
  ["M9", 469.394, 131.000],
  ["M9", 476.155, 169.000],
  ["M9", 476.155, 173.000],
  ["M9", 476.155, 177.000],
  ["M9", 476.155, 181.000],
  ["M9", 469.394, 169.000],
  ["M9", 469.394, 173.000],
  ["M9", 469.394, 177.000],
  ["M9", 469.394, 181.000],
  ["M9", 476.155, 219.000],
  ["M9", 476.155, 223.000],
  ["M9", 476.155, 227.000],
  ["M9", 476.155, 231.000],
  ["M9", 469.394, 219.000],
  ["M9", 469.394, 223.000],
  ["M9", 469.394, 227.000],
  ["M9", 469.394, 231.000],
  ["M9", 476.155, 269.000],
  ["M9", 476.155, 273.000],
  ["M9", 476.155, 277.000],
  ["M9", 476.155, 281.000],
  ["M9", 469.394, 269.000],
  ["M9", 469.394, 273.000],
  ["M9", 469.394, 277.000],
  ["M9", 469.394, 281.000],
  ["M9", 476.155, 319.000],
  ["M9", 476.155, 323.000],
  ["M9", 476.155, 327.000],
  ["M9", 476.155, 331.000],
  ["M9", 469.394, 319.000],
  ["M9", 469.394, 323.000],
  ["M9", 469.394, 327.000],
  ["M9", 469.394, 331.000],
  ["M9", 523.482, 19.000],
  ["M9", 523.482, 23.000],
  ["M9", 523.482, 27.000],
  ["M9", 523.482, 31.000],
  ["M9", 516.721, 19.000],
  ["M9", 516.721, 23.000],
  ["M9", 516.721, 27.000],
  ["M9", 516.721, 31.000],
  ["M9", 523.482, 69.000],
  ["M9", 523.482, 73.000],
  ["M9", 523.482, 77.000],
  ["M9", 523.482, 81.000],
  ["M9", 516.721, 69.000],
  ["M9", 516.721, 73.000],
  ["M9", 516.721, 77.000],
  ["M9", 516.721, 81.000],
  ["M9", 523.482, 119.000],
  ["M9", 523.482, 123.000],
  ["M9", 523.482, 127.000],
  ["M9", 523.482, 131.000],
  ["M9", 516.721, 119.000],
  ["M9", 516.721, 123.000],
  ["M9", 516.721, 127.000],
  ["M9", 516.721, 131.000],
  ["M9", 523.482, 169.000],
  ["M9", 523.482, 173.000],
  ["M9", 523.482, 177.000],
  ["M9", 523.482, 181.000],
  ["M9", 516.721, 169.000],
  ["M9", 516.721, 173.000],
  ["M9", 516.721, 177.000],
  ["M9", 516.721, 181.000],
  ["M9", 523.482, 219.000],
  ["M9", 523.482, 223.000],
  ["M9", 523.482, 227.000],
  ["M9", 523.482, 231.000],
  ["M9", 516.721, 219.000],
  ["M9", 516.721, 223.000],
  ["M9", 516.721, 227.000],
  ["M9", 516.721, 231.000],
  ["M9", 523.482, 269.000],
  ["M9", 523.482, 273.000],
  ["M9", 523.482, 277.000],
  ["M9", 523.482, 281.000],
  ["M9", 516.721, 269.000],
  ["M9", 516.721, 273.000],
  ["M9", 516.721, 277.000],
  ["M9", 516.721, 281.000],
  ["M9", 523.482, 319.000],
  ["M9", 523.482, 323.000],
  ["M9", 523.482, 327.000],
  ["M9", 523.482, 331.000],
  ["M9", 516.721, 319.000],
  ["M9", 516.721, 323.000],
  ["M9", 516.721, 327.000],
  ["M9", 516.721, 331.000]
]
# VSS: 66 bumps, 648 points
sources.VSS = [
  ["M9", 26.549, 44.000],
  ["M9", 26.549, 48.000],
  ["M9", 26.549, 52.000],
  ["M9", 26.549, 56.000],
  ["M9", 19.788, 44.000],
  ["M9", 19.788, 48.000],
  ["M9", 19.788, 52.000],
  ["M9", 19.788, 56.000],
  ["M9", 13.027, 44.000],
  ["M9", 13.027, 48.000],
  ["M9", 13.027, 52.000],
  ["M9", 13.027, 56.000],
  ["M9", 26.549, 94.000],
  ["M9", 26.549, 98.000],
  ["M9", 26.549, 102.000],
  ["M9", 26.549, 106.000],
  ["M9", 19.788, 94.000],
  ["M9", 19.788, 98.000],
  ["M9", 19.788, 102.000],
  ["M9", 19.788, 106.000],
  ["M9", 13.027, 94.000],
  ["M9", 13.027, 98.000],
  ["M9", 13.027, 102.000],
  ["M9", 13.027, 106.000],
  ["M9", 26.549, 144.000],
  ["M9", 26.549, 148.000],
  ["M9", 26.549, 152.000],
  ["M9", 26.549, 156.000],
  ["M9", 19.788, 144.000],
  ["M9", 19.788, 148.000],
  ["M9", 19.788, 152.000],
  ["M9", 19.788, 156.000],
  ["M9", 13.027, 144.000],
  ["M9", 13.027, 148.000],
  ["M9", 13.027, 152.000],
  ["M9", 13.027, 156.000],
  ["M9", 26.549, 194.000],
  ["M9", 26.549, 198.000],
  ["M9", 26.549, 202.000],
  ["M9", 26.549, 206.000],
  ["M9", 19.788, 194.000],
  ["M9", 19.788, 198.000],
  ["M9", 19.788, 202.000],
  ["M9", 19.788, 206.000],
  ["M9", 13.027, 194.000],
  ["M9", 13.027, 198.000],
  ["M9", 13.027, 202.000],
  ["M9", 13.027, 206.000],
  ["M9", 26.549, 244.000],
  ["M9", 26.549, 248.000],
  ["M9", 26.549, 252.000],
  ["M9", 26.549, 256.000],
  ["M9", 19.788, 244.000],
  ["M9", 19.788, 248.000],
  ["M9", 19.788, 252.000],
  ["M9", 19.788, 256.000],
  ["M9", 13.027, 244.000],
  ["M9", 13.027, 248.000],
  ["M9", 13.027, 252.000],
  ["M9", 13.027, 256.000],
  ["M9", 26.549, 294.000],
  ["M9", 26.549, 298.000],
  ["M9", 26.549, 302.000],
  ["M9", 26.549, 306.000],
  ["M9", 19.788, 294.000],
  ["M9", 19.788, 298.000],
  ["M9", 19.788, 302.000],
  ["M9", 19.788, 306.000],
  ["M9", 13.027, 294.000],
  ["M9", 13.027, 298.000],
  ["M9", 13.027, 302.000],
  ["M9", 13.027, 306.000],
  ["M9", 73.876, 44.000],
  ["M9", 73.876, 48.000],
  ["M9", 73.876, 52.000],
  ["M9", 73.876, 56.000],
  ["M9", 67.115, 44.000],
  ["M9", 67.115, 48.000],
  ["M9", 67.115, 52.000],
  ["M9", 67.115, 56.000],
  ["M9", 73.876, 94.000],
  ["M9", 73.876, 98.000],
  ["M9", 73.876, 102.000],
  ["M9", 73.876, 106.000],
  ["M9", 67.115, 94.000],
  ["M9", 67.115, 98.000],
  ["M9", 67.115, 102.000],
  ["M9", 67.115, 106.000],
  ["M9", 73.876, 144.000],
  ["M9", 73.876, 148.000],
  ["M9", 73.876, 152.000],
  ["M9", 73.876, 156.000],
  ["M9", 67.115, 144.000],
  ["M9", 67.115, 148.000],
  ["M9", 67.115, 152.000],
  ["M9", 67.115, 156.000],
  ["M9", 73.876, 194.000],
  ["M9", 73.876, 198.000],
  ["M9", 73.876, 202.000],
  ["M9", 73.876, 206.000],
  ["M9", 67.115, 194.000],
  ["M9", 67.115, 198.000],
  ["M9", 67.115, 202.000],
  ["M9", 67.115, 206.000],
  ["M9", 73.876, 244.000],
  ["M9", 73.876, 248.000],
  ["M9", 73.876, 252.000],
  ["M9", 73.876, 256.000],
  ["M9", 67.115, 244.000],
  ["M9", 67.115, 248.000],
  ["M9", 67.115, 252.000],
  ["M9", 67.115, 256.000],
  ["M9", 73.876, 294.000],
  ["M9", 73.876, 298.000],
  ["M9", 73.876, 302.000],
  ["M9", 73.876, 306.000],
  ["M9", 67.115, 294.000],
  ["M9", 67.115, 298.000],
  ["M9", 67.115, 302.000],
  ["M9", 67.115, 306.000],
  ["M9", 127.964, 44.000],
  ["M9", 127.964, 48.000],
  ["M9", 127.964, 52.000],
  ["M9", 127.964, 56.000],
  ["M9", 121.203, 44.000],
  ["M9", 121.203, 48.000],
  ["M9", 121.203, 52.000],
  ["M9", 121.203, 56.000],
  ["M9", 114.442, 44.000],
  ["M9", 114.442, 48.000],
  ["M9", 114.442, 52.000],
  ["M9", 114.442, 56.000],
  ["M9", 127.964, 94.000],
  ["M9", 127.964, 98.000],
  ["M9", 127.964, 102.000],
  ["M9", 127.964, 106.000],
  ["M9", 121.203, 94.000],
  ["M9", 121.203, 98.000],
  ["M9", 121.203, 102.000],
  ["M9", 121.203, 106.000],
  ["M9", 114.442, 94.000],
  ["M9", 114.442, 98.000],
  ["M9", 114.442, 102.000],
  ["M9", 114.442, 106.000],
  ["M9", 127.964, 144.000],
  ["M9", 127.964, 148.000],
  ["M9", 127.964, 152.000],
  ["M9", 127.964, 156.000],
  ["M9", 121.203, 144.000],
  ["M9", 121.203, 148.000],
  ["M9", 121.203, 152.000],
  ["M9", 121.203, 156.000],
  ["M9", 114.442, 144.000],
  ["M9", 114.442, 148.000],
  ["M9", 114.442, 152.000],
  ["M9", 114.442, 156.000],
  ["M9", 127.964, 194.000],
  ["M9", 127.964, 198.000],
  ["M9", 127.964, 202.000],
  ["M9", 127.964, 206.000],
  ["M9", 121.203, 194.000],
  ["M9", 121.203, 198.000],
  ["M9", 121.203, 202.000],
  ["M9", 121.203, 206.000],
  ["M9", 114.442, 194.000],
  ["M9", 114.442, 198.000],
  ["M9", 114.442, 202.000],
  ["M9", 114.442, 206.000],
  ["M9", 127.964, 244.000],
  ["M9", 127.964, 248.000],
  ["M9", 127.964, 252.000],
  ["M9", 127.964, 256.000],
  ["M9", 121.203, 244.000],
  ["M9", 121.203, 248.000],
  ["M9", 121.203, 252.000],
  ["M9", 121.203, 256.000],
  ["M9", 114.442, 244.000],
  ["M9", 114.442, 248.000],
  ["M9", 114.442, 252.000],
  ["M9", 114.442, 256.000],
  ["M9", 127.964, 294.000],
  ["M9", 127.964, 298.000],
  ["M9", 127.964, 302.000],
  ["M9", 127.964, 306.000],
  ["M9", 121.203, 294.000],
  ["M9", 121.203, 298.000],
  ["M9", 121.203, 302.000],
  ["M9", 121.203, 306.000],
  ["M9", 114.442, 294.000],
  ["M9", 114.442, 298.000],
  ["M9", 114.442, 302.000],
  ["M9", 114.442, 306.000],
  ["M9", 175.291, 44.000],
  ["M9", 175.291, 48.000],
  ["M9", 175.291, 52.000],
  ["M9", 175.291, 56.000],
  ["M9", 168.530, 44.000],
  ["M9", 168.530, 48.000],
  ["M9", 168.530, 52.000],
  ["M9", 168.530, 56.000],
  ["M9", 175.291, 94.000],
  ["M9", 175.291, 98.000],
  ["M9", 175.291, 102.000],
  ["M9", 175.291, 106.000],
  ["M9", 168.530, 94.000],
  ["M9", 168.530, 98.000],
  ["M9", 168.530, 102.000],
  ["M9", 168.530, 106.000],
  ["M9", 175.291, 144.000],
  ["M9", 175.291, 148.000],
  ["M9", 175.291, 152.000],
  ["M9", 175.291, 156.000],
  ["M9", 168.530, 144.000],
  ["M9", 168.530, 148.000],
  ["M9", 168.530, 152.000],
  ["M9", 168.530, 156.000],
  ["M9", 175.291, 194.000],
  ["M9", 175.291, 198.000],
  ["M9", 175.291, 202.000],
  ["M9", 175.291, 206.000],
  ["M9", 168.530, 194.000],
  ["M9", 168.530, 198.000],
  ["M9", 168.530, 202.000],
  ["M9", 168.530, 206.000],
  ["M9", 175.291, 244.000],
  ["M9", 175.291, 248.000],
  ["M9", 175.291, 252.000],
  ["M9", 175.291, 256.000],
  ["M9", 168.530, 244.000],
  ["M9", 168.530, 248.000],
  ["M9", 168.530, 252.000],
  ["M9", 168.530, 256.000],
  ["M9", 175.291, 294.000],
  ["M9", 175.291, 298.000],
  ["M9", 175.291, 302.000],
  ["M9", 175.291, 306.000],
  ["M9", 168.530, 294.000],
  ["M9", 168.530, 298.000],
  ["M9", 168.530, 302.000],
  ["M9", 168.530, 306.000],
  ["M9", 222.618, 44.000],
  ["M9", 222.618, 48.000],
  ["M9", 222.618, 52.000],
  ["M9", 222.618, 56.000],
  ["M9", 215.857, 44.000],
  ["M9", 215.857, 48.000],
  ["M9", 215.857, 52.000],
  ["M9", 215.857, 56.000],
  ["M9", 222.618, 94.000],
  ["M9", 222.618, 98.000],
  ["M9", 222.618, 102.000],
  ["M9", 222.618, 106.000],
  ["M9", 215.857, 94.000],
  ["M9", 215.857, 98.000],
  ["M9", 215.857, 102.000],
  ["M9", 215.857, 106.000],
  ["M9", 222.618, 144.000],
  ["M9", 222.618, 148.000],
  ["M9", 222.618, 152.000],
  ["M9", 222.618, 156.000],
  ["M9", 215.857, 144.000],
  ["M9", 215.857, 148.000],
  ["M9", 215.857, 152.000],
  ["M9", 215.857, 156.000],
  ["M9", 222.618, 194.000],
  ["M9", 222.618, 198.000],
  ["M9", 222.618, 202.000],
  ["M9", 222.618, 206.000],
  ["M9", 215.857, 194.000],
  ["M9", 215.857, 198.000],
  ["M9", 215.857, 202.000],
  ["M9", 215.857, 206.000],
  ["M9", 222.618, 244.000],
  ["M9", 222.618, 248.000],
  ["M9", 222.618, 252.000],
  ["M9", 222.618, 256.000],
  ["M9", 215.857, 244.000],
  ["M9", 215.857, 248.000],
  ["M9", 215.857, 252.000],
  ["M9", 215.857, 256.000],
  ["M9", 222.618, 294.000],
  ["M9", 222.618, 298.000],
  ["M9", 222.618, 302.000],
  ["M9", 222.618, 306.000],
  ["M9", 215.857, 294.000],
  ["M9", 215.857, 298.000],
  ["M9", 215.857, 302.000],
  ["M9", 215.857, 306.000],
  ["M9", 276.706, 44.000],
  ["M9", 276.706, 48.000],
  ["M9", 276.706, 52.000],
  ["M9", 276.706, 56.000],
  ["M9", 269.945, 44.000],
  ["M9", 269.945, 48.000],
  ["M9", 269.945, 52.000],
  ["M9", 269.945, 56.000],
  ["M9", 263.184, 44.000],
  ["M9", 263.184, 48.000],
  ["M9", 263.184, 52.000],
  ["M9", 263.184, 56.000],
  ["M9", 276.706, 94.000],
  ["M9", 276.706, 98.000],
  ["M9", 276.706, 102.000],
  ["M9", 276.706, 106.000],
  ["M9", 269.945, 94.000],
  ["M9", 269.945, 98.000],
  ["M9", 269.945, 102.000],
  ["M9", 269.945, 106.000],
  ["M9", 263.184, 94.000],
  ["M9", 263.184, 98.000],
  ["M9", 263.184, 102.000],
  ["M9", 263.184, 106.000],
  ["M9", 276.706, 144.000],
  ["M9", 276.706, 148.000],
  ["M9", 276.706, 152.000],
  ["M9", 276.706, 156.000],
  ["M9", 269.945, 144.000],
  ["M9", 269.945, 148.000],
  ["M9", 269.945, 152.000],
  ["M9", 269.945, 156.000],
  ["M9", 263.184, 144.000],
  ["M9", 263.184, 148.000],
  ["M9", 263.184, 152.000],
  ["M9", 263.184, 156.000],
  ["M9", 276.706, 194.000],
  ["M9", 276.706, 198.000],
  ["M9", 276.706, 202.000],
  ["M9", 276.706, 206.000],
  ["M9", 269.945, 194.000],
  ["M9", 269.945, 198.000],
  ["M9", 269.945, 202.000],
  ["M9", 269.945, 206.000],
  ["M9", 263.184, 194.000],
  ["M9", 263.184, 198.000],
  ["M9", 263.184, 202.000],
  ["M9", 263.184, 206.000],
  ["M9", 276.706, 244.000],
  ["M9", 276.706, 248.000],
  ["M9", 276.706, 252.000],
  ["M9", 276.706, 256.000],
  ["M9", 269.945, 244.000],
  ["M9", 269.945, 248.000],
  ["M9", 269.945, 252.000],
  ["M9", 269.945, 256.000],
  ["M9", 263.184, 244.000],
  ["M9", 263.184, 248.000],
  ["M9", 263.184, 252.000],
  ["M9", 263.184, 256.000],
  ["M9", 276.706, 294.000],
  ["M9", 276.706, 298.000],
  ["M9", 276.706, 302.000],
  ["M9", 276.706, 306.000],
  ["M9", 269.945, 294.000],
  ["M9", 269.945, 298.000],
  ["M9", 269.945, 302.000],
  ["M9", 269.945, 306.000],
  ["M9", 263.184, 294.000],
  ["M9", 263.184, 298.000],
  ["M9", 263.184, 302.000],
  ["M9", 263.184, 306.000],
  ["M9", 324.033, 44.000],
  ["M9", 324.033, 48.000],
  ["M9", 324.033, 52.000],
  ["M9", 324.033, 56.000],
  ["M9", 317.272, 44.000],
  ["M9", 317.272, 48.000],
  ["M9", 317.272, 52.000],
  ["M9", 317.272, 56.000],
  ["M9", 324.033, 94.000],
  ["M9", 324.033, 98.000],
  ["M9", 324.033, 102.000],
  ["M9", 324.033, 106.000],
  ["M9", 317.272, 94.000],
  ["M9", 317.272, 98.000],
  ["M9", 317.272, 102.000],
  ["M9", 317.272, 106.000],
  ["M9", 324.033, 144.000],
  ["M9", 324.033, 148.000],
  ["M9", 324.033, 152.000],
  ["M9", 324.033, 156.000],
  ["M9", 317.272, 144.000],
  ["M9", 317.272, 148.000],
  ["M9", 317.272, 152.000],
  ["M9", 317.272, 156.000],
  ["M9", 324.033, 194.000],
  ["M9", 324.033, 198.000],
  ["M9", 324.033, 202.000],
  ["M9", 324.033, 206.000],
  ["M9", 317.272, 194.000],
  ["M9", 317.272, 198.000],
  ["M9", 317.272, 202.000],
  ["M9", 317.272, 206.000],
  ["M9", 324.033, 244.000],
  ["M9", 324.033, 248.000],
  ["M9", 324.033, 252.000],
  ["M9", 324.033, 256.000],
  ["M9", 317.272, 244.000],
  ["M9", 317.272, 248.000],
  ["M9", 317.272, 252.000],
  ["M9", 317.272, 256.000],
  ["M9", 324.033, 294.000],
  ["M9", 324.033, 298.000],
  ["M9", 324.033, 302.000],
  ["M9", 324.033, 306.000],
  ["M9", 317.272, 294.000],
  ["M9", 317.272, 298.000],
  ["M9", 317.272, 302.000],
  ["M9", 317.272, 306.000],
  ["M9", 378.121, 44.000],
  ["M9", 378.121, 48.000],
  ["M9", 378.121, 52.000],
  ["M9", 378.121, 56.000],
  ["M9", 371.360, 44.000],
  ["M9", 371.360, 48.000],
  ["M9", 371.360, 52.000],
  ["M9", 371.360, 56.000],
  ["M9", 364.599, 44.000],
  ["M9", 364.599, 48.000],
  ["M9", 364.599, 52.000],
  ["M9", 364.599, 56.000],
  ["M9", 378.121, 94.000],
  ["M9", 378.121, 98.000],
  ["M9", 378.121, 102.000],
  ["M9", 378.121, 106.000],
  ["M9", 371.360, 94.000],
  ["M9", 371.360, 98.000],
  ["M9", 371.360, 102.000],
  ["M9", 371.360, 106.000],
  ["M9", 364.599, 94.000],
  ["M9", 364.599, 98.000],
  ["M9", 364.599, 102.000],
  ["M9", 364.599, 106.000],
  ["M9", 378.121, 144.000],
  ["M9", 378.121, 148.000],
  ["M9", 378.121, 152.000],
  ["M9", 378.121, 156.000],
  ["M9", 371.360, 144.000],
  ["M9", 371.360, 148.000],
  ["M9", 371.360, 152.000],
  ["M9", 371.360, 156.000],
  ["M9", 364.599, 144.000],
  ["M9", 364.599, 148.000],
  ["M9", 364.599, 152.000],
  ["M9", 364.599, 156.000],
  ["M9", 378.121, 194.000],
  ["M9", 378.121, 198.000],
  ["M9", 378.121, 202.000],
  ["M9", 378.121, 206.000],
  ["M9", 371.360, 194.000],
  ["M9", 371.360, 198.000],
  ["M9", 371.360, 202.000],
  ["M9", 371.360, 206.000],
  ["M9", 364.599, 194.000],
  ["M9", 364.599, 198.000],
  ["M9", 364.599, 202.000],
  ["M9", 364.599, 206.000],
  ["M9", 378.121, 244.000],
  ["M9", 378.121, 248.000],
  ["M9", 378.121, 252.000],
  ["M9", 378.121, 256.000],
  ["M9", 371.360, 244.000],
  ["M9", 371.360, 248.000],
  ["M9", 371.360, 252.000],
  ["M9", 371.360, 256.000],
  ["M9", 364.599, 244.000],
  ["M9", 364.599, 248.000],
  ["M9", 364.599, 252.000],
  ["M9", 364.599, 256.000],
  ["M9", 378.121, 294.000],
  ["M9", 378.121, 298.000],
  ["M9", 378.121, 302.000],
  ["M9", 378.121, 306.000],
  ["M9", 371.360, 294.000],
  ["M9", 371.360, 298.000],
  ["M9", 371.360, 302.000],
  ["M9", 371.360, 306.000],
  ["M9", 364.599, 294.000],
  ["M9", 364.599, 298.000],
  ["M9", 364.599, 302.000],
  ["M9", 364.599, 306.000],
  ["M9", 425.448, 44.000],
  ["M9", 425.448, 48.000],
  ["M9", 425.448, 52.000],
  ["M9", 425.448, 56.000],
  ["M9", 418.687, 44.000],
  ["M9", 418.687, 48.000],
  ["M9", 418.687, 52.000],
  ["M9", 418.687, 56.000],
  ["M9", 425.448, 94.000],
  ["M9", 425.448, 98.000],
  ["M9", 425.448, 102.000],
  ["M9", 425.448, 106.000],
  ["M9", 418.687, 94.000],
  ["M9", 418.687, 98.000],
  ["M9", 418.687, 102.000],
  ["M9", 418.687, 106.000],
  ["M9", 425.448, 144.000],
  ["M9", 425.448, 148.000],
  ["M9", 425.448, 152.000],
  ["M9", 425.448, 156.000],
  ["M9", 418.687, 144.000],
  ["M9", 418.687, 148.000],
  ["M9", 418.687, 152.000],
  ["M9", 418.687, 156.000],
  ["M9", 425.448, 194.000],
  ["M9", 425.448, 198.000],
  ["M9", 425.448, 202.000],
  ["M9", 425.448, 206.000],
  ["M9", 418.687, 194.000],
  ["M9", 418.687, 198.000],
  ["M9", 418.687, 202.000],
  ["M9", 418.687, 206.000],
  ["M9", 425.448, 244.000],
  ["M9", 425.448, 248.000],
  ["M9", 425.448, 252.000],
  ["M9", 425.448, 256.000],
  ["M9", 418.687, 244.000],
  ["M9", 418.687, 248.000],
  ["M9", 418.687, 252.000],
  ["M9", 418.687, 256.000],
  ["M9", 425.448, 294.000],
  ["M9", 425.448, 298.000],
  ["M9", 425.448, 302.000],
  ["M9", 425.448, 306.000],
  ["M9", 418.687, 294.000],
  ["M9", 418.687, 298.000],
  ["M9", 418.687, 302.000],
  ["M9", 418.687, 306.000],
  ["M9", 472.775, 44.000],
  ["M9", 472.775, 48.000],
  ["M9", 472.775, 52.000],
  ["M9", 472.775, 56.000],
  ["M9", 466.014, 44.000],
  ["M9", 466.014, 48.000],
  ["M9", 466.014, 52.000],
  ["M9", 466.014, 56.000],
  ["M9", 472.775, 94.000],
  ["M9", 472.775, 98.000],
  ["M9", 472.775, 102.000],
  ["M9", 472.775, 106.000],
  ["M9", 466.014, 94.000],
  ["M9", 466.014, 98.000],
  ["M9", 466.014, 102.000],
  ["M9", 466.014, 106.000],
  ["M9", 472.775, 144.000],
  ["M9", 472.775, 148.000],
  ["M9", 472.775, 152.000],
  ["M9", 472.775, 156.000],
  ["M9", 466.014, 144.000],
  ["M9", 466.014, 148.000],
  ["M9", 466.014, 152.000],
  ["M9", 466.014, 156.000],
  ["M9", 472.775, 194.000],
  ["M9", 472.775, 198.000],
  ["M9", 472.775, 202.000],
  ["M9", 472.775, 206.000],
  ["M9", 466.014, 194.000],
  ["M9", 466.014, 198.000],
  ["M9", 466.014, 202.000],
  ["M9", 466.014, 206.000],
  ["M9", 472.775, 244.000],
  ["M9", 472.775, 248.000],
  ["M9", 472.775, 252.000],
  ["M9", 472.775, 256.000],
  ["M9", 466.014, 244.000],
  ["M9", 466.014, 248.000],
  ["M9", 466.014, 252.000],
  ["M9", 466.014, 256.000],
  ["M9", 472.775, 294.000],
  ["M9", 472.775, 298.000],
  ["M9", 472.775, 302.000],
  ["M9", 472.775, 306.000],
  ["M9", 466.014, 294.000],
  ["M9", 466.014, 298.000],
  ["M9", 466.014, 302.000],
  ["M9", 466.014, 306.000],
  ["M9", 526.863, 44.000],
  ["M9", 526.863, 48.000],
  ["M9", 526.863, 52.000],
  ["M9", 526.863, 56.000],
  ["M9", 520.102, 44.000],
  ["M9", 520.102, 48.000],
  ["M9", 520.102, 52.000],
  ["M9", 520.102, 56.000],
  ["M9", 513.341, 44.000],
  ["M9", 513.341, 48.000],
  ["M9", 513.341, 52.000],
  ["M9", 513.341, 56.000],
  ["M9", 526.863, 94.000],
  ["M9", 526.863, 98.000],
  ["M9", 526.863, 102.000],
  ["M9", 526.863, 106.000],
  ["M9", 520.102, 94.000],
  ["M9", 520.102, 98.000],
  ["M9", 520.102, 102.000],
  ["M9", 520.102, 106.000],
  ["M9", 513.341, 94.000],
  ["M9", 513.341, 98.000],
  ["M9", 513.341, 102.000],
  ["M9", 513.341, 106.000],
  ["M9", 526.863, 144.000],
  ["M9", 526.863, 148.000],
  ["M9", 526.863, 152.000],
  ["M9", 526.863, 156.000],
  ["M9", 520.102, 144.000],
  ["M9", 520.102, 148.000],
  ["M9", 520.102, 152.000],
  ["M9", 520.102, 156.000],
  ["M9", 513.341, 144.000],
  ["M9", 513.341, 148.000],
  ["M9", 513.341, 152.000],
  ["M9", 513.341, 156.000],
  ["M9", 526.863, 194.000],
  ["M9", 526.863, 198.000],
  ["M9", 526.863, 202.000],
  ["M9", 526.863, 206.000],
  ["M9", 520.102, 194.000],
  ["M9", 520.102, 198.000],
  ["M9", 520.102, 202.000],
  ["M9", 520.102, 206.000],
  ["M9", 513.341, 194.000],
  ["M9", 513.341, 198.000],
  ["M9", 513.341, 202.000],
  ["M9", 513.341, 206.000],
  ["M9", 526.863, 244.000],
  ["M9", 526.863, 248.000],
  ["M9", 526.863, 252.000],
  ["M9", 526.863, 256.000],
  ["M9", 520.102, 244.000],
  ["M9", 520.102, 248.000],
  ["M9", 520.102, 252.000],
  ["M9", 520.102, 256.000],
  ["M9", 513.341, 244.000],
  ["M9", 513.341, 248.000],
  ["M9", 513.341, 252.000],
  ["M9", 513.341, 256.000],
  ["M9", 526.863, 294.000],
  ["M9", 526.863, 298.000],
  ["M9", 526.863, 302.000],
  ["M9", 526.863, 306.000],
  ["M9", 520.102, 294.000],
  ["M9", 520.102, 298.000],
  ["M9", 520.102, 302.000],
  ["M9", 520.102, 306.000],
  ["M9", 513.341, 294.000],
  ["M9", 513.341, 298.000],
  ["M9", 513.341, 302.000],
  ["M9", 513.341, 306.000]
]

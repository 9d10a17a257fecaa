# Core drawn 10 % wider than the utilization asks
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
  [expr {[$core xMax] + [$core dx] / 10}] [$core yMax]]

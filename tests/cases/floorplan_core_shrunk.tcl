# expect: utilization
# the core one row lower than the frozen outline
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set shrunk [odb::Rect]
$shrunk init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $row_height}]
$block setCoreArea $shrunk

# Markers left by detailed_route, mended in place; sets violations to the count that remains.
set violations [finish_route]

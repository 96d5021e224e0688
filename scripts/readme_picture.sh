#!/bin/sh
# ============================================================================
# readme_picture.sh : small layout picture for the README
# ============================================================================

set -eu
source_picture=${1:-runs/routed.png}
small_picture=${2:-runs/routed_small.png}

# Left half of the routed picture is the placement view.
magick "$source_picture" -gravity West -crop 50%x100%+0+0 +repage \
    -filter Point -resize 480x -colors 16 -strip -define png:exclude-chunks=date,time "$small_picture"
echo "readme_picture: $small_picture from $source_picture"

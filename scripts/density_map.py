# Placement density map

import os
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

BIN_UM = 20.0


# Write an RGB picture as PNG
def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        out.write(chunk(b'IEND', b''))


# Map a density of 0 to 1 from white through yellow to red, and macros to grey
def colour(density):
    if density is None:
        return (150, 150, 170)
    density = min(1.0, max(0.0, density))
    if density < 0.5:
        return (255, 255, int(255 * (1 - 2 * density)))
    return (255, int(255 * (2 - 2 * density)), 0)


# Read the database
database = os.environ.get('CHECK_DB')
picture = os.environ.get('CHECK_PICTURE')
if not database or not picture or not os.path.exists(database):
    sys.exit('set CHECK_DB to a database and CHECK_PICTURE to the PNG to write')
tech = Tech()
platform = os.environ['FLOW_HOME'] + '/platforms/ihp-sg13g2'
sram = os.environ['PDK_ROOT'] + '/ihp-sg13g2/libs.ref/sg13g2_sram/lef'
for lef in [platform + '/lef/sg13g2_tech.lef', platform + '/lef/sg13g2_stdcell.lef', platform + '/lef/sg13g2_io.lef',
            platform + '/lef/bondpad_70x70.lef', sram + '/RM_IHPSG13_1P_256x32_c2_bm_bist.lef',
            sram + '/RM_IHPSG13_1P_256x64_c2_bm_bist.lef']:
    tech.readLef(lef)
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
step = int(BIN_UM * dbu)
columns = (core.xMax() - core.xMin() + step - 1) // step
rows = (core.yMax() - core.yMin() + step - 1) // step
print(f'reading {database}: {columns} x {rows} bins of {BIN_UM:g} um')

# Add each standard cell's area to the bins it covers, fillers left out, and mark the macros
used = [[0.0] * columns for _ in range(rows)]
macro = [[False] * columns for _ in range(rows)]
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        for row in range(max(0, (box.yMin() - core.yMin()) // step), min(rows, (box.yMax() - core.yMin()) // step + 1)):
            for column in range(max(0, (box.xMin() - core.xMin()) // step),
                                min(columns, (box.xMax() - core.xMin()) // step + 1)):
                macro[row][column] = True
        continue
    if not master.isCore() or master.getName().startswith('sg13g2_fill') or master.getName().startswith('sg13g2_decap'):
        continue
    cells += 1
    for row in range(max(0, (box.yMin() - core.yMin()) // step), min(rows, (box.yMax() - core.yMin() - 1) // step + 1)):
        for column in range(max(0, (box.xMin() - core.xMin()) // step),
                            min(columns, (box.xMax() - core.xMin() - 1) // step + 1)):
            x0 = max(box.xMin(), core.xMin() + column * step)
            x1 = min(box.xMax(), core.xMin() + (column + 1) * step)
            y0 = max(box.yMin(), core.yMin() + row * step)
            y1 = min(box.yMax(), core.yMin() + (row + 1) * step)
            used[row][column] += max(0, x1 - x0) * max(0, y1 - y0)
if cells == 0:
    sys.exit('no standard cells found')

# Draw one pixel square a bin, north up, and report the spread
scale = 3
pixels = []
densities = []
for row in reversed(range(rows)):
    line = []
    for column in range(columns):
        density = None if macro[row][column] else used[row][column] / (step * step)
        if density is not None:
            densities.append(density)
        line.extend(colour(density) * scale)
    for _ in range(scale):
        pixels.extend(line)
write_png(picture, columns * scale, rows * scale, pixels)
densities.sort()
print(f'{cells} cells; bin density median {densities[len(densities) // 2]:.2f}, '
      f'95th percentile {densities[int(len(densities) * 0.95)]:.2f}, highest {densities[-1]:.2f}')
print(f'wrote {picture}')

# cyllene_p2pc stream-out: the routed DEF with the layouts of its cells and blocks
#
# klayout -zz -r gds.py -rd def_file=DEF -rd lefs="LEF ..." -rd gds="GDS ..." -rd tech=LYT
#   -rd out=GDS [-rd abstract="CELL ..."]

import sys

import pya

lef_files = lefs.split()
gds_files = gds.split()
abstract_cells = set(globals().get("abstract", "").split())

# Every cell is first drawn from its LEF; the layouts below replace the drawing.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The placed cells that are macros of the LEF files; the rest are the DEF's own vias.
macros = set()
for path in lef_files:
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])
placed = {layout.cell(index).name for index in top.each_child_cell()} & macros

# Layouts in file order; a cell takes the first layout found under its name, and the cells
# inside it are matched by name in the same way, so a block's cells share the top's.
libraries = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        print(f"gds: {path} has a database unit of {library.dbu} um, the layout {layout.dbu} um")
        sys.exit(1)
    libraries.append(library)

imported = {}


def find_layout(name):
    for library in libraries:
        if library.has_cell(name):
            return library, library.cell(name)
    return None, None


def import_cell(name):
    if name in imported:
        return imported[name]
    library, source = find_layout(name)
    target = layout.cell(name) if layout.has_cell(name) else layout.create_cell(name)
    imported[name] = target.cell_index()
    if source is None:
        return target.cell_index()
    target.clear()
    for layer_index in library.layer_indexes():
        info = library.get_info(layer_index)
        target.shapes(layout.layer(info)).insert(source.shapes(layer_index))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = import_cell(library.cell(instance.cell_index).name)
        target.insert(array)
    return target.cell_index()


# The SRAMs have no layout in the kit, so they stay empty cells, as the stock flow streams
# them, and sign-off takes them as black boxes with their LEF pins. Drawn from the LEF, each
# signal pin stands 24 nm from a supply strap on its own M4 track, which the deck reads as
# M4.S.2 (40 nm) inside the macro.
for name in sorted(placed & abstract_cells):
    layout.cell(name).clear()

missing = []
for name in sorted(placed):
    library, source = find_layout(name)
    if source is None:
        if name not in abstract_cells:
            missing.append(name)
        continue
    import_cell(name)

if missing:
    print("gds: no layout for " + ", ".join(missing))
    sys.exit(1)
print(f"gds: {len(imported)} cells from layouts, {len(placed & abstract_cells)} left empty")

layout.write(out)
print(f"gds: wrote {out}")

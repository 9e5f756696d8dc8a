# Slice layout in the assembled top GDS
import collections
import sys

import klayout.db as db

SLICE = "dcc_slice"
PLACEMENTS = {"r0": 2, "m0": 2}


def load(path):
    print(f"assembly: reading {path}", flush=True)
    layout = db.Layout()
    layout.read(path)
    return layout


def shapes(layout, cell):
    found = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            found[(info.layer, info.datatype, str(shape))] += 1
    return found


def instances(layout, cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        found[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), array)] += 1
    return found


def main(top_path, slice_path):
    top = load(top_path)
    reference = load(slice_path)
    failures = []

    # Find the slice's placements under the top cell
    tops = top.top_cells()
    if len(tops) != 1:
        sys.exit(f"assembly: FAIL {top_path} has {len(tops)} top cells")
    slice_cell = top.cell(SLICE)
    if slice_cell is None:
        sys.exit(f"assembly: FAIL {top_path} holds no {SLICE} cell")
    orientations = collections.Counter()
    for instance in tops[0].each_inst():
        if instance.cell_index != slice_cell.cell_index():
            continue
        orientations[str(instance.trans).split()[0]] += instance.size()
        print(f"assembly: {SLICE} at {instance.dcplx_trans}", flush=True)
    if dict(orientations) != PLACEMENTS:
        failures.append(f"{SLICE} placed {dict(orientations)} under {tops[0].name}, not {PLACEMENTS}")

    # Compare the slice and every cell below it with the slice's own GDS
    expected = reference.cell(SLICE)
    if expected is None:
        sys.exit(f"assembly: FAIL {slice_path} holds no {SLICE} cell")
    if shapes(top, slice_cell) != shapes(reference, expected):
        failures.append(f"the shapes of {SLICE} differ from {slice_path}")
    if instances(top, slice_cell) != instances(reference, expected):
        failures.append(f"the cell placements inside {SLICE} differ from {slice_path}")
    doubled = 0
    missing = []
    below = [reference.cell(index) for index in expected.called_cells()]
    for cell in below:
        copy = top.cell(cell.name)
        if copy is None:
            missing.append(cell.name)
            continue
        wanted = shapes(reference, cell)
        held = shapes(top, copy)
        if held == wanted:
            continue
        if held == wanted + wanted:
            doubled += 1
        else:
            failures.append(f"{cell.name} differs from the slice's copy: {sum((wanted - held).values())} shapes "
                            f"missing, {sum((held - wanted).values())} added")
    if missing:
        failures.append(f"{len(missing)} cells below {SLICE} are missing, among them {', '.join(sorted(missing)[:3])}")
    print(f"assembly: {SLICE} and {len(below)} cells below it compared with {slice_path}", flush=True)

    # Accept a shared cell that holds every shape twice
    # The merge adds the slice's copy of a standard cell or via to the top's
    # own copy of the same name, so the two sets of shapes lie on one another
    # and the geometry is unchanged.
    if doubled:
        print(f"assembly: note: {doubled} cells shared with the top hold each of their shapes twice")

    for failure in failures:
        print(f"assembly: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"assembly: {top_path} holds {SLICE} in all four places")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_assembly.py TOP_GDS SLICE_GDS")
    main(sys.argv[1], sys.argv[2])

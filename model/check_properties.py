"""Random-field checks of the correction guarantees on the reference model."""

import argparse
import random
import sys

import ffc_model as model


def growth(received, emitted, threshold_h, threshold_v):
    """Pairs whose difference grew beyond max(threshold, difference at the stage input)."""
    found = []
    height = len(received)
    for row in range(height):
        for column in range(model.WIDTH):
            neighbours = []
            if column + 1 < model.WIDTH:
                neighbours.append((row, column + 1, threshold_h))
            if row + 1 < height:
                neighbours.append((row + 1, column, threshold_v))
            for other_row, other_column, threshold in neighbours:
                before = abs(received[row][column] - received[other_row][other_column])
                after = abs(emitted[row][column] - emitted[other_row][other_column])
                if after > max(threshold, before):
                    found.append((row, column, other_row, other_column, before, after))
    return found


def check_field(rows, threshold_h, threshold_v, stages):
    trace = []
    model.process_field(rows, threshold_h, threshold_v, stages, trace)
    faults = []
    for index, (received, emitted) in enumerate(trace):
        if len(received) != len(rows) or len(emitted) != len(rows):
            faults.append(f"stage {index + 1}: {len(received)} rows in, {len(emitted)} out, {len(rows)} expected")
            continue
        if sum(map(sum, received)) != sum(map(sum, emitted)):
            faults.append(f"stage {index + 1}: field sum changed")
        for place in growth(received, emitted, threshold_h, threshold_v):
            faults.append(f"stage {index + 1}: pair {place[:4]} grew from {place[4]} to {place[5]}")
    return faults


def random_field(generator, height):
    style = generator.randrange(4)
    rows = []
    for row in range(height):
        if style == 0:
            line = [generator.randrange(1024) for _ in range(model.WIDTH)]
        elif style == 1:
            levels = [0, 100, 300, 500, 700, 1000, 1023]
            line = [generator.choice(levels) if generator.random() < 0.3 else 500 for _ in range(model.WIDTH)]
        elif style == 2:
            step = generator.randrange(1, 200)
            line = [min(1023, (column * step // 16 + row * 37) % 1024) for column in range(model.WIDTH)]
        else:
            edge = generator.randrange(model.WIDTH)
            line = [900 if (column < edge) != (row % 3 == 0) else 100 for column in range(model.WIDTH)]
        rows.append(line)
    return rows


def review_cases():
    """Cases (threshold 100 levels) that broke the first correction rule."""
    cases = []
    cases.append(("pair with the row below", [[level] * model.WIDTH for level in (1000, 1000, 800, 700)]))
    above = [500] * model.WIDTH
    held = [500] * model.WIDTH
    for column, (upper, lower) in zip(range(478, 482), ((950, 1000), (900, 1000), (800, 800), (700, 700))):
        above[column] = upper
        held[column] = lower
    cases.append(("boundary clamps on both sides", [above, held, list(held)]))
    split = [800] * 480 + [200] * 480 + [500] * 960
    cases.append(("vertical steps beside a boundary", [[500] * model.WIDTH, [500] * model.WIDTH, split, split]))
    return cases


def full_share_below_room(self, arriving, received, pixel, upward):
    below = arriving.preview
    if below is None:
        return model.NO_LIMIT
    return model.room(arriving.values[pixel], below[pixel], self.threshold_v, upward)


def run(fields, seed, stages):
    generator = random.Random(seed)
    passed = 0
    failed = 0
    work = [(name, rows, 400, 400) for name, rows in review_cases()]
    for index in range(fields):
        rows = random_field(generator, generator.randrange(2, 9))
        work.append((f"random field {index}", rows, generator.randrange(0, 1200), generator.randrange(0, 1200)))
    for name, rows, threshold_h, threshold_v in work:
        faults = check_field(rows, threshold_h, threshold_v, stages)
        if faults:
            failed += 1
            print(f"FAIL {name}: {faults[0]} ({len(faults)} faults)")
        else:
            passed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fields", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stages", type=int, default=3)
    parser.add_argument("--full-share", action="store_true",
                        help="let the unit below use the whole threshold against the preview, which must make the check fail")
    arguments = parser.parse_args()
    if arguments.full_share:
        model.Stage._below_room = full_share_below_room
    passed, failed = run(arguments.fields, arguments.seed, arguments.stages)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from content import make_picture  # noqa: E402
from gen_cases import ensure_all_types, write_case  # noqa: E402
from ilf_model import Settings  # noqa: E402

# SHAPES
# full_width reaches the last line-buffer word, narrow has one unit column over three CTU rows,
# ragged leaves one unit column and a 72-row CTU row, and tiny is a single unit.
SHAPES = {
    "full_width": [Settings(7680, 136, 10, beta_offset=2)],
    "narrow": [Settings(8, 264, 8), Settings(16, 8, 10)],
    "ragged": [Settings(1032, 200, 10, alpha_offset=-1, cr_delta=5)],
    "tiny": [Settings(8, 8, 10), Settings(8, 16, 8), Settings(24, 136, 10)],
}


def main():
    parser = argparse.ArgumentParser(description="Writes extra core cases.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--only", choices=sorted(SHAPES))
    args = parser.parse_args()
    names = [args.only] if args.only else list(SHAPES)
    for name in names:
        pictures = []
        for index, settings in enumerate(SHAPES[name]):
            picture = make_picture(2100 + 10 * len(name) + index, settings)
            ensure_all_types(picture)
            pictures.append(picture)
        samples, sides, outputs, size, _ = write_case(args.out / name, pictures)
        print(f"{name:10s} rec {samples:6d} side {sides:6d} out {outputs:6d} {size:9d} bytes")


if __name__ == "__main__":
    main()

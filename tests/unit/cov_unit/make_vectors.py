"""Write the covariance unit's test vectors from the bit-exact model."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import cov_unit  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "cov_unit_vectors.txt"))
    parser.add_argument("--count", type=int, default=2500)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    cov_unit.write_vectors(args.out, args.count, args.seed)


if __name__ == "__main__":
    main()

import argparse

from iou import COORD_FRAC, error_study


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=100_000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threshold", type=int, default=128)
    args = parser.parse_args()

    print(f"Q.{COORD_FRAC} coordinates, {args.count} pairs per population, seed {args.seed}, T = {args.threshold}")
    print(f"{'population':<12}{'overlap':>9}{'max':>10}{'p99.9':>10}{'p99.9 ovl':>11}{'mean':>11}{'mismatch':>10}")
    for mix in ("tile", "near"):
        r = error_study(args.count, args.seed, args.threshold, mix)
        print(f"{mix:<12}{r['overlapping']:>9}{r['max_abs']:>10.5f}{r['p999_abs']:>10.5f}"
              f"{r['p999_abs_overlapping']:>11.5f}{r['mean']:>11.2e}{r['mismatches']:>10}")


if __name__ == "__main__":
    main()

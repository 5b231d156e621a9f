"""Detector gain and closed-loop stability of the joint phase loop against its gains and loop delay."""

import argparse

import numpy as np
from mpic_model import PARTS, slice_errors

LEVELS = np.array([-24, -8, 8, 24])
PHASE_UNITS = 1 << 24
RESIDUAL_BOUND = 0.03
STEP = 0.2
FREQUENCY = 0.006

# The rotator takes phi[23:16] and drops the rest, so the loop holds phi half an index above the channel
# phase on average. The model's runs count the residual from phi, so the linear loop adds that offset.
INDEX_OFFSET = np.pi / 256


def detector_gain(noise, angle=0.02, count=400_000, seed=1):
    """Mean pe of one valid lane per radian of phase error, measured with the model's slicer."""
    rng = np.random.default_rng(seed)
    points = rng.integers(0, 16, count)
    ideal_i, ideal_q = LEVELS[points >> 2], LEVELS[points & 3]
    turned_i = ideal_i * np.cos(angle) - ideal_q * np.sin(angle) + rng.normal(0.0, noise, count)
    turned_q = ideal_i * np.sin(angle) + ideal_q * np.cos(angle) + rng.normal(0.0, noise, count)
    y_i = np.clip(np.rint(turned_i), -32, 31).astype(np.int64)
    y_q = np.clip(np.rint(turned_q), -32, 31).astype(np.int64)
    return float(slice_errors(y_i, y_q)[3].mean()) / angle


def characteristic(kp_gain, ki_gain, delay):
    """z^(delay - 1) (z - 1)^2 + Kp (z - 1) + Ki, with Kp and Ki in radians corrected per radian of error."""
    poly = np.polymul(np.r_[1.0, np.zeros(delay - 1)], [1.0, -2.0, 1.0])
    poly[-2] += kp_gain
    poly[-1] += ki_gain - kp_gain
    return poly


def pole_radius(kp_gain, ki_gain, delay):
    return float(np.abs(np.roots(characteristic(kp_gain, ki_gain, delay))).max())


def gain_margin(kp_gain, ki_gain, delay):
    """Factor on both gains at which the largest pole reaches the unit circle."""
    if pole_radius(kp_gain, ki_gain, delay) >= 1.0:
        return 0.0
    low, high = 1.0, 2.0
    while pole_radius(high * kp_gain, high * ki_gain, delay) < 1.0:
        low, high = high, 2 * high
    for _ in range(40):
        middle = (low + high) / 2
        if pole_radius(middle * kp_gain, middle * ki_gain, delay) < 1.0:
            low = middle
        else:
            high = middle
    return low


def phase_margin(kp_gain, ki_gain, delay):
    """Phase margin in degrees at the frequency where the open-loop gain falls through 1."""
    omega = np.linspace(1e-6, np.pi, 1_000_000)
    z = np.exp(1j * omega)
    open_loop = (kp_gain * (z - 1) + ki_gain) / (z ** (delay - 1) * (z - 1) ** 2)
    crossing = np.flatnonzero(np.abs(open_loop) < 1.0)[0]
    angle = np.degrees(np.angle(open_loop[crossing]))
    return 180.0 + (angle - 360.0 if angle > 0 else angle)


def linear_residual(channel, kp_gain, ki_gain, delay):
    """Residual phase of the linear loop in each cycle, for the channel phase of each cycle."""
    count = len(channel)
    residual = np.zeros(count)
    phi = np.zeros(count)
    nu = 0.0
    for m in range(count):
        error = residual[m - delay + 3] if m >= delay - 3 else 0.0
        phi[m] = (phi[m - 1] if m else 0.0) + nu - kp_gain * error
        nu -= ki_gain * error
        residual[m] = channel[m] + (phi[m - 3] if m >= 3 else 0.0)
    return residual + INDEX_OFFSET


def settling(residual, bound=RESIDUAL_BOUND, hold=300):
    """Cycles until the residual stays within the bound, or None unless it stays there for the last hold cycles."""
    outside = np.flatnonzero(np.abs(residual) > bound)
    cycles = int(outside[-1]) + 1 if len(outside) else 0
    return cycles if cycles <= len(residual) - hold else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=8, help="lanes of each polarization in one partition")
    parser.add_argument("--delays", type=int, nargs="+", default=[13, 18], help="loop delays in cycles")
    parser.add_argument("--noise", type=float, default=0.6, help="noise of each component in LSB")
    parser.add_argument("--gains", default="1:10,2:8,2:10,2:12,3:10,3:12,4:12,5:14", help="kp:ki pairs of the table")
    args = parser.parse_args()

    lanes = 2 * PARTS * args.lanes
    per_lane = detector_gain(args.noise)
    exact = float(np.mean([(LEVELS[p >> 2] ** 2 + LEVELS[p & 3] ** 2) / 8 for p in range(16)]))
    unit = lanes * exact * 64 * 2 * np.pi / PHASE_UNITS
    print(f"pe per lane and radian: {exact:.1f} from the levels, {per_lane:.1f} measured at noise {args.noise}")
    print(f"{lanes} lanes: E = {lanes * exact:,.0f} per radian, prop corrects {unit:.4f} / 2^kp of the error per cycle")

    # proportional limit and stable ki at each kp
    # With ki = 0 the loop keeps a pole at z = 1, so the limit of the proportional path alone is found from
    # z^(delay - 1) (z - 1) + Kp.
    for delay in args.delays:
        low, high = 0.0, 1.0
        for _ in range(50):
            middle = (low + high) / 2
            first_order = np.r_[1.0, -1.0, np.zeros(delay - 1)] + np.r_[np.zeros(delay), middle]
            low, high = (middle, high) if np.abs(np.roots(first_order)).max() < 1.0 else (low, middle)
        stable = {kp: [ki for ki in range(16) if pole_radius(unit / 2 ** kp, unit / 2 ** ki, delay) < 1.0]
                  for kp in range(16)}
        ranges = ", ".join(f"kp {kp}: ki {kis[0]}..{kis[-1]}" for kp, kis in stable.items() if kis)
        print(f"delay {delay}: proportional limit {low:.4f} per cycle; stable {ranges}")

    header = f"{'kp':>3} {'ki':>3} {'Kp':>8}"
    for delay in args.delays:
        header += f" {'GM ' + str(delay):>9} {'PM ' + str(delay):>7} {'pole ' + str(delay):>9}"
    print(header)
    for pair in args.gains.split(","):
        kp, ki = (int(value) for value in pair.split(":"))
        kp_gain, ki_gain = unit / 2 ** kp, unit / 2 ** ki
        line = f"{kp:3d} {ki:3d} {kp_gain:8.4f}"
        for delay in args.delays:
            margin = gain_margin(kp_gain, ki_gain, delay)
            if margin:
                line += (f" {20 * np.log10(margin):6.1f} dB {phase_margin(kp_gain, ki_gain, delay):5.0f}"
                         f" {pole_radius(kp_gain, ki_gain, delay):9.4f}")
            else:
                line += f" {'unstable':>9} {'':>7} {pole_radius(kp_gain, ki_gain, delay):9.4f}"
        print(line)

    # settling of the linear loop
    print(f"linear loop: overshoot after a step of {STEP} rad, and cycles to stay within {RESIDUAL_BOUND} rad"
          f" after it and after the start of an offset of {FREQUENCY} rad per cycle")
    header = f"{'kp':>3} {'ki':>3}"
    for delay in args.delays:
        header += f" {'over ' + str(delay):>9} {'step ' + str(delay):>8} {'offset ' + str(delay):>10}"
    print(header)
    step_channel = np.full(1000, STEP)
    offset_channel = FREQUENCY * np.arange(1, 1301)
    for pair in args.gains.split(","):
        kp, ki = (int(value) for value in pair.split(":"))
        line = f"{kp:3d} {ki:3d}"
        for delay in args.delays:
            step = linear_residual(step_channel, unit / 2 ** kp, unit / 2 ** ki, delay)
            offset = linear_residual(offset_channel, unit / 2 ** kp, unit / 2 ** ki, delay)
            cycles = ["none" if c is None else str(c) for c in (settling(step), settling(offset))]
            overshoot = f"{step.min():9.3f}" if cycles[0] != "none" else f"{'':>9}"
            line += f" {overshoot} {cycles[0]:>8} {cycles[1]:>10}"
        print(line)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Arithmetic checks of the reference model"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                "..", "model"))

import rsc_model as model  # noqa: E402
from rsc_model import Config, Integrator  # noqa: E402


def test_reciprocal_table():
    assert len(model.RECIPROCAL_TABLE) == 96
    assert model.RECIPROCAL_TABLE[32] == 129056
    assert model.RECIPROCAL_TABLE[64] == 65028
    assert model.RECIPROCAL_TABLE[127] == 32897
    for i, value in model.RECIPROCAL_TABLE.items():
        exact = 2 ** 23 / (2 * i + 1)
        assert abs(value - exact) <= 0.5


def test_reciprocal_accuracy():
    # One Newton step from a 96-entry table leaves at most 2^-12
    for denominator in range(2 ** 26, 2 ** 28, 4099):
        exact = 2 ** 43 / denominator
        assert abs(model.reciprocal(denominator) - exact) <= exact * 2 ** -12


def test_reciprocal_clamps():
    assert model.reciprocal(0) == model.reciprocal(2 ** 26)
    assert model.reciprocal(-5 * 2 ** 27) == model.reciprocal(2 ** 26)
    assert model.reciprocal(2 ** 30) == model.reciprocal(2 ** 28 - 2 ** 11)


def test_reciprocal_of_one():
    assert model.reciprocal(2 ** 27) == 65532


def test_identity_passes_through():
    # Rounding absorbs the low reciprocal less than 512 pixels from the
    # centre. At exactly 512 pixels to the left the column comes out 1/16 high.
    config = Config(1024, 768, 512 * 16, 384 * 16, 0x1000, 0x4000, 10, 0)
    poses = identity_poses(config)
    for v in range(0, 768, 7):
        for u in range(16, 1025, 16):
            assert model.solve_anchor(config, poses, u, v) == (16 * u, 16 * v)
    assert model.solve_anchor(config, poses, 0, 5) == (1, 80)


def identity_poses(config):
    return [(16384, 0, 0, 0, 16384, 0, 0, 0)] * ((config.height + 1) // 2)


def test_solver_identity():
    config = Config(128, 32, 64 * 16, 16 * 16, 0x1000, 0x4000, 10, 0)
    poses = identity_poses(config)
    assert model.solve_anchor(config, poses, 64, 16) == (64 * 16, 16 * 16)
    assert model.solve_anchor(config, poses, 0, 20) == (0, 320)
    assert model.solve_anchor(config, poses, 80, 4) == (1280, 64)


def test_solver_window_clamp():
    config = Config(128, 64, 64 * 16, 32 * 16, 0x1000, 0x4000, 10, 0)
    shifted = (16384, 0, 0, 0, 16384, -16384, 0, 0)
    poses = [shifted] * 32
    xs, row = model.solve_anchor(config, poses, 64, 40)
    low, _ = model.window(config, 40)
    assert low == 40 - (model.ENTRIES - 2)
    assert row == 16 * low


def test_bilinear_rounding():
    assert model.bilinear(0, 255, 0, 255, 8, 0) == 128
    assert model.bilinear(10, 20, 30, 40, 0, 0) == 10
    assert model.bilinear(10, 20, 30, 40, 15, 15) == 38
    assert model.bilinear(7, 7, 7, 7, 5, 11) == 7
    assert model.bilinear(0, 1, 0, 1, 8, 8) == 1


def test_pose_identity_and_saturation():
    config = Config()
    assert model.pose(config, [5, 6, 7], [5, 6, 7]) == (
        16384, 0, 0, 0, 16384, 0, 0, 0)
    coefficients = model.pose(config, [0, 0, 0], [0, 0, 0x80000000])
    assert coefficients[model.H10] == -32768
    assert coefficients[model.H01] == 32767


def test_integrator_interpolation():
    beats = [(100, 0, 0, 50), (200, 0, 0, 50)]
    integrator = Integrator(beats)
    assert integrator.angle(0)[0] == 0
    assert integrator.angle(25)[0] == 2500
    assert integrator.angle(50)[0] == 5000
    assert integrator.angle(75)[0] == 10000
    assert integrator.fallbacks == 0


def test_integrator_restart():
    integrator = Integrator([(100, 0, 0, 50)])
    assert integrator.angle(50)[0] == 5000
    integrator.restart([(-10, 0, 0, 20)])
    assert integrator.angle(0)[0] == 0
    assert integrator.angle(10)[0] == -100 & model.MASK32
    assert integrator.angle(20)[0] == -200 & model.MASK32


def test_integrator_restart_old_base():
    integrator = Integrator([(100, 0, 0, 50), (7, 0, 0, 50)])
    assert integrator.angle(60)[0] == 5070
    integrator.restart([(-10, 0, 0, 20)], old_frames=1)
    assert integrator.angle(1000)[0] == 5000
    assert integrator.angle(5)[0] == 5000
    assert integrator.index == 0
    integrator.held_frames = 0
    assert integrator.angle(10)[0] == 4900


def test_integrator_fallback():
    integrator = Integrator([(3, 0, 0, 10)])
    assert integrator.angle(100000)[0] == 3 * 65535
    assert integrator.fallbacks == 1


def test_integrator_fallback_keeps_state():
    # A beat that arrives after a fallback still counts once
    beats = [(3, 0, 0, 10), (5, 0, 0, 10)]
    integrator = Integrator(beats, available=1)
    assert integrator.angle(15)[0] == 45
    assert integrator.fallbacks == 1
    integrator.available = 2
    assert integrator.angle(15)[0] == 55
    assert integrator.angle(20)[0] == 80


def test_arrivals_in_mid_frame():
    config = Config(128, 32, 64 * 16, 16 * 16, 0x1000, 0x4000, 10, 0)
    beats = [(0, 1000 * (-1) ** i, 0, 40) for i in range(12)]
    whole = model.frame_poses(config, Integrator(beats))
    integrator = Integrator(beats, available=2)
    stopped = model.frame_poses(config, integrator, arrivals={8: 12})
    assert stopped[:5] == whole[:5]
    assert all(a != b for a, b in zip(stopped[5:8], whole[5:8]))
    assert stopped[8:] == whole[8:]
    assert integrator.fallbacks == 3

    frame_input = packet_beats(config.packet()) + frame_beats(config, 7)
    results = model.run(frame_input * 2, Integrator(beats, available=2),
                        arrivals={(0, 8): 12})
    assert len(results) == 2


def packet_beats(data, last_at=21, user=2):
    return [(byte, user, int(index == last_at))
            for index, byte in enumerate(data)]


def frame_beats(config, value):
    return [(value, 1 if index == 0 else 0, 0)
            for index in range(config.width * config.height)]


def test_packets():
    good = Config(128, 32, 1000, 256, 0x1000, 0x4000, 20, 77)
    other = Config(144, 32, 1000, 256, 0x1000, 0x4000, 20, 99)
    beats = packet_beats(good.packet())
    beats += packet_beats(other.packet()[:21], last_at=20)
    beats += packet_beats(other.packet() + [0], last_at=22)
    beats += packet_beats(Config(120, 32).packet())
    beats += [(9, 0, 0)] * 3
    beats += frame_beats(good, 1)
    frames, pending = model.parse_input(beats)
    assert pending is None
    assert [frame.config for frame in frames] == [good]

    beats = packet_beats(other.packet()[:5], last_at=99) + frame_beats(good, 2)
    frames, _ = model.parse_input(packet_beats(good.packet()) + beats)
    assert [frame.config for frame in frames] == [good]

    beats = packet_beats(good.packet(), user=3) + packet_beats(other.packet())
    frames, _ = model.parse_input(beats + frame_beats(other, 3))
    assert [frame.config for frame in frames] == [other]


def test_start_flag_inside_frame():
    config = Config(128, 32, 1000, 256, 0x1000, 0x4000, 20, 0)
    beats = packet_beats(config.packet()) + frame_beats(config, 4)
    beats[40] = (5, 1, 0)
    frames, _ = model.parse_input(beats)
    assert len(frames) == 1
    assert frames[0].pixels[40 - 22] == 5


def test_frame_period():
    config = Config(128, 32, 1000, 256, 0x1000, 0x4000, 20, 0xFFFFFF00, 0x200)
    beats = packet_beats(config.packet()) + frame_beats(config, 1)
    beats += packet_beats(config.packet()[:9], last_at=8)
    beats += frame_beats(config, 2) + frame_beats(config, 3)
    frames, _ = model.parse_input(beats)
    assert [frame.config.frame_start for frame in frames] == [
        0xFFFFFF00, 0x100, 0x300]
    assert Config.from_packet(config.packet()) == config
    frames, _ = model.parse_input(frame_beats(Config(), 0)[:5])
    assert frames == []


def test_reset_configuration():
    reset = Config(1024, 768, 0x2000, 0x1800, 0x1000, 0x4000, 0, 0, 0)
    assert Config() == reset
    frames, _ = model.parse_input(frame_beats(reset, 6))
    assert [frame.config for frame in frames] == [reset]


def test_column_saturation():
    # Far left of the frame the column saturates to -2048 pixels
    assert model.project(-2 ** 30, 2 ** 26, 0x7F00) == -32768
    assert model.project(-2 ** 29, 2 ** 26, 0x7F00) == -32768
    assert model.project(-2 ** 27, 2 ** 27, 0x7F00) == 0x7F00 - 8191


def main():
    tests = [value for name, value in sorted(globals().items())
             if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

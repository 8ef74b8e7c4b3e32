# Photon front end and hit path

from .params import CYCLE_PS, HIT_LATENCY, PIXELS

TWO_BINS_PS = CYCLE_PS // 4


def macro_hit(time_ps):
    cycle = time_ps // CYCLE_PS
    fine = (2 * (time_ps - cycle * CYCLE_PS)) // TWO_BINS_PS
    return cycle, fine


def lane_hits(photons, lane):
    # Keep the first photon of each pixel in each macro cycle, and deliver
    # that cycle in lane sample cycle + 3.
    first = {}
    for time_ps, pixel in photons:
        if pixel // PIXELS != lane:
            continue
        cycle, fine = macro_hit(time_ps)
        key = (cycle + HIT_LATENCY, pixel % PIXELS)
        if key not in first or time_ps < first[key][0]:
            first[key] = (time_ps, fine)

    samples = {}
    for (sample, pixel), (time_ps, fine) in first.items():
        flags, fines = samples.get(sample, (0, 0))
        samples[sample] = (flags | (1 << pixel), fines | (fine << (3 * pixel)))
    return samples

# Photon front end and hit path

from .params import BINS, CYCLE_PS, HIT_LATENCY, PIXELS


def macro_hit(time_ps, cycle_ps=CYCLE_PS):
    # Take the bin as eight times the offset into the cycle over the cycle,
    # as the macro model does. A bin of a 6666 ps cycle is 833.25 ps, which
    # no whole bin width in ps would give.
    cycle = time_ps // cycle_ps
    fine = (BINS * (time_ps - cycle * cycle_ps)) // cycle_ps
    return cycle, fine


def lane_hits(photons, lane, cycle_ps=CYCLE_PS):
    # Keep the first photon of each pixel in each macro cycle, and deliver
    # that cycle in lane sample cycle + 3.
    first = {}
    for time_ps, pixel in photons:
        if pixel // PIXELS != lane:
            continue
        cycle, fine = macro_hit(time_ps, cycle_ps)
        key = (cycle + HIT_LATENCY, pixel % PIXELS)
        if key not in first or time_ps < first[key][0]:
            first[key] = (time_ps, fine)

    samples = {}
    for (sample, pixel), (time_ps, fine) in first.items():
        flags, fines = samples.get(sample, (0, 0))
        samples[sample] = (flags | (1 << pixel), fines | (fine << (3 * pixel)))
    return samples

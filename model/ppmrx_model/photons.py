# Photon streams

from dataclasses import dataclass, field

from .params import CYCLE_PS, HIT_LATENCY, K_RESET, PIXELS, SLOTS


@dataclass
class StreamPlan:
    symbols: int
    k: int = K_RESET
    scale: float = 1.0
    offset: int = 0
    phase: float = 0.0
    photons_per_pulse: float = 4.0
    poisson: bool = True
    jitter_ps: float = 200.0
    background: float = 0.0
    pixel_by_slot: bool = False
    gaps: dict = field(default_factory=dict)
    cycle_ps: int = CYCLE_PS

    @property
    def slot_ps(self):
        return self.cycle_ps / 2 * self.scale

    @property
    def origin_ps(self):
        # Lane slot 0 of symbol 0 starts three cycles before edge 0.
        return -HIT_LATENCY * self.cycle_ps + (self.offset + self.phase) * self.slot_ps

    def symbol_starts(self):
        starts = []
        position = 0
        for symbol in range(self.symbols):
            position += self.gaps.get(symbol, 0)
            starts.append(position)
            position += SLOTS
        return starts


def photon_time(value, cycle_ps=CYCLE_PS):
    # Move a photon off a core_clk edge, where the bench's macro model would
    # race the clock.
    time_ps = int(round(value))
    if time_ps % cycle_ps == 0:
        time_ps += 1
    return time_ps


def lane_stream(rng, plan, lane=0):
    # Return the photons as (time in ps, pixel) and the slots sent per symbol
    photons = []
    patterns = []
    slot_ps = plan.slot_ps
    origin = plan.origin_ps
    for start in plan.symbol_starts():
        slots = sorted(int(slot) for slot in rng.choice(SLOTS, plan.k, replace=False))
        patterns.append(slots)

        # Emit each pulse at its slot centre
        for slot in slots:
            if plan.poisson:
                count = int(rng.poisson(plan.photons_per_pulse))
            else:
                count = int(round(plan.photons_per_pulse))
            centre = origin + (start + slot + 0.5) * slot_ps
            for photon in range(count):
                if plan.pixel_by_slot:
                    pixel = (slot + 2 * photon) % PIXELS
                else:
                    pixel = int(rng.integers(PIXELS))
                photons.append((centre + rng.normal(0.0, plan.jitter_ps), pixel))

        # Add background over the symbol
        for photon in range(int(rng.poisson(plan.background))):
            time_ps = origin + (start + rng.uniform(0, SLOTS)) * slot_ps
            photons.append((time_ps, int(rng.integers(PIXELS))))

    placed = [(photon_time(time_ps, plan.cycle_ps), lane * PIXELS + pixel)
              for time_ps, pixel in photons]
    placed = [photon for photon in placed if photon[0] >= 0]
    placed.sort()
    return placed, patterns

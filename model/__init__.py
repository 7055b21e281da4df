from .morwell_model import BusError, MorwellModel

__all__ = ["BusError", "MorwellModel"]

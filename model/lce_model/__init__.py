from .receiver import Ambiguous, Delineator, Reassembly, Receiver, Trigger
from .scenario import Scenario

__all__ = ["Ambiguous", "Delineator", "Reassembly", "Receiver", "Scenario", "Trigger"]

# Repairs of the top

# Turn off laypnr's cures of nets that switching neighbours could flip, because no limit of the
# project asks for them. The database keeps the setting for the later steps.
set_signoff_parts -noise_cures 0

# OUTLINE
